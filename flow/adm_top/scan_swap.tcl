source [file join [file dirname [info script]] .. common scan.tcl]

# FLOP SWAP
# Every DFFHQN of the top but those of the reset synchronizers becomes the SDFH of the same drive
# and Vt, which behaves as DFFHQN while SE is low. SI stays open until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two reset synchronizers stay out of scan, whatever their cells. The core reset they drive
# reaches every slice's rst_n and the top's registers, and the management reset the management
# logic, so a synchronizer flop in a chain would put the shifted stream on that reset; it must not
# move while a chain shifts. Their flops are plain DFFHQN like the rest, so the list is read before
# any swap.
set unscanned_patterns {u_core_reset_sync/* u_mgmt_reset_sync/*}

set swapped 0
set unscanned {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![$master isSequential]} continue
    set listed 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {$listed} {
        lappend unscanned $name
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        if {![string match SDFH* [$master getName]]} {
            lappend others "$name ([$master getName])"
        }
        continue
    }

    swap_scan_flop $inst $drive $vt $scan_enable
    incr swapped
}

puts "scan: $swapped flops swapped to SDFH, [llength $unscanned] reset synchronizer flops left out"
if {[llength $unscanned] != 4} {
    error "expected the 4 flops of the two reset synchronizers outside scan, found: $unscanned"
}
if {[llength $others]} {
    puts "scan: [llength $others] sequential cells without a scan twin:"
    foreach line [lrange $others 0 19] {
        puts "  $line"
    }
    error "sequential cells left out of scan"
}
