source [file join [file dirname [info script]] common.tcl]
load_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# SYNTHESIS BUFFERS
# The crossbar leaves synthesis with a buffer on every owner's copy of every lane (about 5,100),
# because each output port of the module is a feedthrough. Without them a lane is one net from its
# source slice to the eight owners, which repair buffers by length instead.
remove_buffers

# PORT BUFFERS
# Every port gets its own buffer beside its pin, in the strip outside the slices; the clock is left
# to the tree.
buffer_ports -inputs -outputs

# SLICE RESET
# The slices' rst_n pins get a buffer of their own, so that repair gives them a repeated wire apart
# from the reset tree of the top's registers, as their 600 ps budget assumes.
set reset_net [[[$block findInst u_slice_0] findITerm rst_n] getNet]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [$reset_net getName]] \
    -load_pins [get_pins u_slice_*/rst_n] -buffer_name slice_reset_buffer -net_name slice_reset

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# GLOBAL PLACEMENT
# Not timing driven: without a Liberty view of the slice every top path ends at a black box.
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
# The functional SDC holds scan_en at 0. It is freed before repair, so that the enable gets its
# buffer tree over the 1,552 SE pins and the shift paths are timed from here on.
source [file join [file dirname [info script]] scan_stitch.tcl]
unset_case_analysis [get_ports scan_en]

# REPAIR
# The configuration and pool buses run the length of the spine to all eight slices, so their
# drivers need buffer trees before any path can be judged.
estimate_parasitics -placement
repair_design -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage_timing "placed"
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.paths.txt
set counts {}
set cells 0
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
dict for {vt count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts [format "cells %d, cell area %.1f um2" $cells $area]

write_def $reports.def
save_stage
