source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# WIRES TO ROUTE
# The repair stage left the changed nets without a wire. An earlier attempt of this route may
# have stopped with DRT-1231 on pins that the repair never touched (stops file, one pin a line),
# and their nets lose their wires too, so that the router builds their access again.
set destroyed [open_stop_nets $block $::env(STOPS)]
set unrouted [unrouted_nets $block]
puts "repair route: $destroyed wires destroyed at stop pins, $unrouted nets to route"

# DETAILED ROUTE
set start [clock seconds]
detailed_route \
    -output_drc $reports.drc.rpt -output_maze $reports.maze.log \
    -drc_report_iter_step 5 -verbose 1
puts "repair route: detailed route [expr {[clock seconds] - $start}] s"

# ANTENNAS
if {[repair_antennas]} {
    detailed_route \
        -output_drc $reports.drc.rpt -output_maze $reports.maze.log -verbose 1
}
check_antennas -report_file $reports.antennas.txt

# REPORTS
set markers [drc_markers $reports.drc.rpt]
puts "repair route: $markers violations left by the router"
if {$markers} {
    error "repair route: $markers violations left"
}
check_wires $block
report_vt_share "repair route"
save_stage
