source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]
load_backend_stage
set final [file rootname $::env(OUTPUT)]

# FILL
# The rows were filled ahead of detailed routing. A second filler_placement laid 2.7 million
# fillers over the decap cells already there.
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_final_views $final

# PARASITICS
# The SPEF is read for each corner, since read once it leaves the fast corner's hold a few ps off.
extract_final_parasitics $final {slow fast}

# REPORTS
report_clock_arrival "extracted"
report_backend_timing "extracted"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $final.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $final.hold.txt
report_endpoint_groups max $final.setup_ends.txt
report_endpoint_groups min $final.hold_ends.txt
report_cell_summary
