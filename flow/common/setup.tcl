set platform [file join $::env(FLOW_HOME) platforms asap7]
set vt_tags {L R SL}

# CELL VIEWS
proc read_cell_lefs {} {
    global platform vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
}

# Slow corner only (SS, 0.63 V, 100 C).
proc read_cell_libraries {} {
    global platform vt_tags
    set dir $platform/lib/NLDM
    source $platform/liberty_suppressions.tcl
    foreach tag $vt_tags {
        set vt ${tag}VT
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
        read_liberty [glob $dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    }
}

# STAGE SESSION
# read_libraries, set_parasitic_model and save_stage belong to each level's common.tcl.
proc load_stage {} {
    read_libraries
    read_db $::env(INPUT)
    read_sdc $::env(SDC)
    set_parasitic_model
    set_dont_use $::env(DONT_USE_CELLS)
}

proc report_stage_timing {title} {
    puts "TIMING $title"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
}

# The functional SDC holds scan_en at 0, which leaves the shift paths (QN to the next SI) without
# a hold check. Repair sessions leave it free so that those paths get hold buffers too, and the
# sign-off modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}
