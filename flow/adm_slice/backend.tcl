source [file join [file dirname [info script]] common.tcl]

# CORNERS
# SS (0.63 V, 100 C) for setup and FF (0.77 V, 25 C) for hold. The SRAMs have a typical view only,
# read at both corners and derated in the SDC.
set corner_tags {slow SS fast FF}

proc read_corner_libraries {corners} {
    global platform vt_tags corner_tags
    set dir $platform/lib/NLDM
    source $platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        foreach vt_tag $vt_tags {
            set vt ${vt_tag}VT
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
            }
            read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach lib [kit_views LIB] {
            read_liberty -corner $corner $lib
        }
    }
}

proc backend_corners {} {
    if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
        return $::env(CORNERS)
    }
    return {slow fast}
}

# Once the tree stands, the SDC measures port budgets from the registers' mean clock arrival, so
# it is read with ::clock_tree_built set and the clocks propagated.
proc load_backend_stage {{tree_built 1}} {
    read_corner_libraries [backend_corners]
    read_db $::env(INPUT)
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    free_scan_enable
    set_parasitic_model
    set_dont_use $::env(DONT_USE_CELLS)
}

# VT SHARE
# Cells that carry logic or clock: no macro, tap, filler or decap.
proc vt_counts {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc report_vt_share {title} {
    set counts [vt_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "VT %s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $title $cells \
        [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
        [expr {100.0 * [dict get $counts R] / $cells}]]
}

proc report_backend_timing {title} {
    puts "TIMING $title"
    foreach corner [backend_corners] {
        puts [format "  %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %9.1f (ps)" $corner \
            [sta::worst_negative_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_negative_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# SLVT RELIEF
# Synthesis maps SLVT wherever it is fastest, also off the critical paths. Every SLVT cell whose
# outputs keep more setup slack than the margin goes to its LVT twin. LVT is at most about a
# third slower at SS, and a path with that much slack is shorter than the period less the margin,
# so none turns negative. A swapped cell that does end below zero goes back. The clock tree keeps
# its cells.
proc relax_slvt {margin} {
    set clock_cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
    set candidates {}
    foreach inst [get_cells -hierarchical *] {
        if {[dict exists $clock_cells [get_full_name $inst]]} continue
        set cell [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} twin]} continue
        set worst ""
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst > $margin} {
            lappend candidates [list $inst $cell $twin]
        }
    }

    # Every slack is read before the first swap, so the timer updates once.
    set swapped {}
    foreach entry $candidates {
        lassign $entry inst cell twin
        set master [get_lib_cells -quiet */$twin]
        if {[llength $master] == 0} continue
        replace_cell $inst [lindex $master 0]
        lappend swapped [list $inst $cell]
    }
    set restored 0
    foreach entry $swapped {
        lassign $entry inst cell
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 0} {
                replace_cell $inst [lindex [get_lib_cells */$cell] 0]
                incr restored
                break
            }
        }
    }
    puts "VT relief: [llength $swapped] SLVT cells to LVT above $margin ps of slack, $restored restored"
}
