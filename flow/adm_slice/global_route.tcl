source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set reports [file rootname $::env(OUTPUT)]
report_vt_share "clock tree"

# SCAN ENABLE
# The functional SDC held scan_en constant up to here, so it still drives 6,677 pins unbuffered.
# Its tree is built on placement estimates: repair after global routing reroutes the whole net
# for every buffer and did not end in 15 minutes.
estimate_parasitics -placement
repair_design -verbose
detailed_placement

# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6 (common.tcl); M1 serves pin access only.
set_global_routing_layer_adjustment M2-M6 $::env(LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports.congestion.rpt

proc reroute_moved {reports suffix} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion_$suffix.rpt
}

# TIMING REPAIR
estimate_parasitics -global_routing
report_backend_timing "global route"
repair_design -verbose
reroute_moved $reports design
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0 -max_iterations 50 -verbose
repair_timing -hold -hold_margin 8 -verbose
reroute_moved $reports timing

# An LVT twin has the SLVT cell's footprint and pins, so the routes stand.
estimate_parasitics -global_routing
relax_slvt 300

# REPORTS
estimate_parasitics -global_routing
report_backend_timing "global route repaired"
report_vt_share "global route"
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.hold.txt
puts [format "cells %d, utilization %.1f%%" [tcl::mathop::+ {*}[dict values [vt_counts]]] [utilization_pct]]

# Detailed routing starts only from a route without overflow, so a congested result is kept
# under another name for the congestion map and the stage fails.
set overflow [expr {[file exists $reports.congestion_timing.rpt] && [file size $reports.congestion_timing.rpt] > 0}]
if {$overflow} {
    write_db $reports.congested.odb
    error "global route overflows: see $reports.congestion_timing.rpt"
}
save_stage
