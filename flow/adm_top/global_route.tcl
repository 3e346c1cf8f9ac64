source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] long_nets.tcl]
load_backend_stage
set reports [file rootname $::env(OUTPUT)]

# LONG CROSSBAR NETS
# Every net from a slice's crossbar outputs through repeaters and owner decode to the slices'
# crossbar inputs, and from the slices' rst_n pins back through repeaters to their own buffer. The
# router takes a layer range of its own only for clock nets, so these nets, where longer than
# 50 um, are marked as clock nets while it runs and so share the clock tree's M5 to M7, where the
# wire has a quarter to a half of M2's resistance. They are marked as signal nets again right
# after. Marking every signal net over 100 um as well filled M4 to M7 at the spine and pushed some
# of the crossbar back to M2. The incremental route after repair marks them again, since
# legalization moves lane repeaters and their nets are routed anew.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set long_nets [mark_long_nets]

# GLOBAL ROUTE
# Signals on M2 to M7, the tree and the long nets on M5 to M7; M8 and M9 hold the power mesh alone.
# The resistance-aware mode stalled in overflow removal. M6 is the only horizontal layer above M4
# and the crossbar nearly fills it across the spine, so M5 to M7 keep more of their tracks.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.1
global_route -congestion_iterations 30 -congestion_report_file $reports.congestion.rpt -verbose

unmark_long_nets $long_nets
set lengths {}
foreach net $long_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / $micron}]
    }
}
puts "long net guides by layer (um): $lengths"
set lengths {}
foreach net [$block getNets] {
    if {![string match clk_spine_* [$net getName]] && ![string match clk_slice_* [$net getName]]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / $micron}]
    }
}
puts "trunk guides by layer (um): $lengths"

estimate_parasitics -global_routing
report_backend_timing "global route"
report_endpoint_groups max $reports.setup_ends_routed.txt

# REPAIR
# On routed parasitics, within a bounded number of passes: with the port budgets met at the tree,
# what is left is wire delay that sizing and repeaters can reach. Slew and capacitance are repaired
# first with a margin, since the routed wires come out longer than their guides and the routed top
# of d09cc34 read 927 slew misses at SS with none repaired after placement.
global_route -start_incremental
puts "ELECTRICAL global route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin 20 -cap_margin 20
puts "ELECTRICAL global route, repaired: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
repair_timing -setup -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 10
detailed_placement
set long_nets [mark_long_nets]
global_route -end_incremental -congestion_report_file $reports.congestion_repair.rpt
unmark_long_nets $long_nets
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_clock_arrival "global route, repaired"
report_backend_timing "global route, repaired"
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.hold.txt
report_endpoint_groups max $reports.setup_ends.txt
report_endpoint_groups min $reports.hold_ends.txt
report_cell_summary

save_backend_stage
