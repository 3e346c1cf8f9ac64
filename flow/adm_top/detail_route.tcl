source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set reports [file rootname $::env(OUTPUT)]

# DECAP
# The top's rows are mostly empty. Decap cells fill them ahead of routing, in every flavour to match
# the neighbours' implant; after routing their M1 can break the spacing to the wires. Filled with
# single fillers alone the rows took 2.7 million instances.
set decaps {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend decaps DECAPx${size}_ASAP7_75t_$vt
    }
    lappend decaps FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $decaps
global_connect
check_placement -verbose

# DETAILED ROUTE
# M1 serves pin access only; the layer range is the one that global routing stored.
detailed_route -output_drc $reports.drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
check_antennas -report_file $reports.antenna.rpt

save_backend_stage
