source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# WIRES TO ROUTE
# The repair stage left the changed nets without a wire and kept every other wire. An earlier
# attempt of this route may have stopped with DRT-1231 on pins that the repair never touched
# (stops file, one pin a line), and their nets lose their wires too, so that the router builds
# their access again.
set stops_file [expr {[info exists ::env(STOPS)] ? $::env(STOPS) : ""}]
set destroyed [open_stop_nets $block $stops_file]
set unrouted [unrouted_nets $block]
puts "repair route: $destroyed wires destroyed at stop pins, $unrouted nets to route"

# DETAILED ROUTE
# The options of the first detailed route. A round that changed nothing leaves no net to route,
# and the router, whose first two passes cross the whole die in any case, is not started.
if {$unrouted} {
    set start [clock seconds]
    detailed_route -output_drc $reports.drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
    puts "repair route: detailed route [expr {[clock seconds] - $start}] s"
} else {
    file delete $reports.drc.rpt
    puts "repair route: nothing to route"
}
check_antennas -report_file $reports.antenna.rpt

# REPORTS
set markers [drc_markers $reports.drc.rpt]
puts "repair route: $markers violations left by the router"
if {$markers} {
    error "repair route: $markers violations left"
}
check_wires $block
report_cell_summary
save_backend_stage
