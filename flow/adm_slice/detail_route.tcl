source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
load_backend_stage
set reports [file rootname $::env(OUTPUT)]

# DETAILED ROUTE
# The router takes its layers, M2 to M6, from set_routing_layers (common.tcl).
detailed_route \
    -output_drc $reports.drc.rpt -output_maze $reports.maze.log \
    -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so repair finds nothing today; it stays so that
# a kit with rules is repaired and routed again.
if {[repair_antennas]} {
    detailed_route \
        -output_drc $reports.drc.rpt -output_maze $reports.maze.log -verbose 1
}
check_antennas -report_file $reports.antennas.txt

# REPORTS
set markers [drc_markers $reports.drc.rpt]
puts "route: $markers violations left by the router"
report_vt_share "detailed route"
save_stage
