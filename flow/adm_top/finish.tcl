source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set final [file rootname $::env(OUTPUT)]

# FILL
# The rows were filled ahead of detailed routing. A second filler_placement laid 2.7 million
# fillers over the decap cells already there.
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches. The netlist leaves out the cells
# that have no timing view.
write_db $::env(OUTPUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. It is read for each
# corner, since read once it leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
}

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
