source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
load_stage
set block [ord::get_db_block]

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, a drop-in for QN when SE is low. SI stays
# open until the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend others "[$inst getName] ([$master getName])"
        }
        continue
    }
    swap_scan_flop $inst $drive $vt $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
if {[llength $others]} {
    puts "scan: [llength $others] sequential cells without a scan twin:"
    foreach line [lrange $others 0 19] {
        puts "  $line"
    }
    error "sequential cells left out of scan"
}

save_stage
