# DATABASE, DEF AND NETLIST
# The netlist leaves out the cells that have no timing view.
proc write_final_views {final} {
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
}

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner and is read for each.
proc extract_final_parasitics {final corners} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $final.spef
    foreach corner $corners {
        read_spef -corner $corner $final.spef
    }
}
