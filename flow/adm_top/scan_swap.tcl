source [file join [file dirname [info script]] .. common scan.tcl]

# FLOP SWAP
# Every DFFHQN of the top becomes the SDFH of the same drive and Vt, which behaves as DFFHQN while
# SE is low. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two reset synchronizers stay out of scan. Their flops carry an asynchronous reset, which no
# ASAP7 scan flop has, and the reset they release must not move while a chain shifts.
set unscanned_patterns {u_core_reset_sync/* u_mgmt_reset_sync/*}

set swapped 0
set unscanned {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set listed 0
        foreach pattern $unscanned_patterns {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {$listed} {
            lappend unscanned $name
        } elseif {![string match SDFH* [$master getName]]} {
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
