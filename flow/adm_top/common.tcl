source [file join [file dirname [info script]] .. common setup.tcl]

proc read_lefs {} {
    read_cell_lefs
    read_lef $::env(SLICE_LEF)
}

# Slow corner only (SS, 0.63 V, 100 C). The slice has no Liberty view yet, so it stays a black box
# to timing and every path into or out of it is left open here.
proc read_libraries {} {
    read_cell_libraries
}

# Signal wire per layer fitted to the extraction of the routed top of top-backend-41f9d1c, on the
# nets of its 200 worst paths (make top-rc-correlation; runs/top-rc-correlation.rst). With the
# platform's values the placement estimate read those paths 63.5 ps better on average than
# extraction, and the global route 11.4 ps better. M7 carries too little wire to fit and keeps the
# platform's value. The clock keeps the platform's M6 value, taken before the fit, since its trunks
# run at double spacing and no clock net was fitted. The one tree built with the fitted M6 on its
# clock wires too read 126.2 ps of chip skew in its estimate at its best delay buffer count, against
# 78.8 ps in top-backend-41f9d1c, on a placement that had also changed.
proc set_parasitic_model {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
    set_layer_rc -layer M2 -resistance 2.9131e-02 -capacitance 1.6794e-01
    set_layer_rc -layer M3 -resistance 4.9026e-02 -capacitance 1.9058e-01
    set_layer_rc -layer M4 -resistance 1.7695e-02 -capacitance 1.9351e-01
    set_layer_rc -layer M5 -resistance 2.1837e-02 -capacitance 1.4513e-01
    set_layer_rc -layer M6 -resistance 1.1925e-02 -capacitance 2.2244e-01
    set_wire_rc -signal -resistance 2.7252e-02 -capacitance 1.8860e-01
    set_routing_layers -signal M2-M7 -clock M5-M7
}

proc save_stage {} {
    write_db $::env(OUTPUT)
}
