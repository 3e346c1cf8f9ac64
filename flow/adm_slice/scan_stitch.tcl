source [file join [file dirname [info script]] .. common scan.tcl]

# SCAN STITCH
# Eight chains, one per horizontal band of equal flop count. Each chain runs east along the upper
# half of its band and back west along the lower half, so both ends lie near the west-side scan pins.
set block [ord::get_db_block]
set chains 8
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set first [inner_input_net $block "scan_in\[$chain\]"]
    set last [thread_chain [lmap entry [concat $upper $lower] {lindex $entry 0}] $first]
    drive_output $block "scan_out\[$chain\]" $last 0
    puts "scan: chain $chain holds [llength $band] flops"
}

# PORT BUFFERS AFTER THE STITCH
# buffer_ports skips scan_en (under case analysis) and the scan ports that the RTL leaves unread or
# ties low, so the stitch leaves them wired straight to logic. Each such port gets its own buffer
# at its pin here; detailed placement legalizes it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set bare 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || ![string match scan* $name]} continue
    incr bare [buffer_bare_port $block $bterm $buffer_master]
}
puts "scan: port buffers added after the stitch: $bare"
