source [file join [file dirname [info script]] .. common setup.tcl]

# KIT VIEWS
proc kit_views {kind} {
    set channel [open [file join $::env(KIT) macros.mk]]
    set text [read $channel]
    close $channel
    set views {}
    foreach name $::env(MACROS) {
        if {![regexp -line "^KIT_$kind\\.$name := (\\S+)\$" $text -> path]} {
            error "$name is not in the kit's macro list"
        }
        lappend views $path
    }
    return $views
}

proc read_lefs {} {
    read_cell_lefs
    foreach lef [kit_views LEF] {
        read_lef $lef
    }
}

# Slow corner only (SS, 0.63 V, 100 C); the macros have a typical view alone.
proc read_libraries {} {
    read_cell_libraries
    foreach lib [kit_views LIB] {
        read_liberty $lib
    }
}

proc set_parasitic_model {} {
    global platform
    source $platform/setRC.tcl

    # Fitted to the extraction of the routed slice (runs/slice-rc-correlation.rst): extracted net
    # totals over the global-route lengths of the nets on the 200 worst paths, and over their
    # Steiner lengths for the placement wire. The cuts keep the platform's values, because
    # extraction reads them from the database that these commands write.
    set_layer_rc -layer M2 -resistance 4.9593e-02 -capacitance 2.0302e-01
    set_layer_rc -layer M3 -resistance 3.8579e-02 -capacitance 1.5203e-01
    set_layer_rc -layer M4 -resistance 1.8674e-02 -capacitance 1.8589e-01
    set_layer_rc -layer M5 -resistance 1.8131e-02 -capacitance 1.6957e-01
    set_layer_rc -layer M6 -resistance 1.1479e-02 -capacitance 1.6669e-01
    set_wire_rc -signal -resistance 3.6180e-02 -capacitance 1.8473e-01

    # The platform's clock wire estimate (51 ohm/um) is far above M5, which carries the tree.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Cells added by a stage (port buffers, scan flops, repair buffers) join the supply nets here, by
# the rules that the power-grid stage stored in the database.
proc save_stage {} {
    global_connect
    write_db $::env(OUTPUT)
}

proc utilization_pct {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / $core_area}]
}
