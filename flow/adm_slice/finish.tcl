source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]
load_backend_stage
set block [ord::get_db_block]
set final [file rootname $::env(OUTPUT)]

# FILL
# Fillers only, in each flavour so that every gap matches its neighbours' implant. Decap cells
# added after routing can break the spacing to the wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
write_final_views $final

# PARASITICS
extract_final_parasitics $final [backend_corners]

# REPORTS
report_backend_timing "final"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_vt_share "final"
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $final.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $final.hold.txt
report_design_area
