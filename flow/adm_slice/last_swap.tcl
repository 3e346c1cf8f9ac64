source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED SLICE
foreach corner [backend_corners] {
    read_spef -corner $corner $::env(SPEF)
}
report_backend_timing "routed"

# LAST SETUP MISSES BY VT SWAP
# The hold round's buffers and routes can leave a setup miss of a fraction of a picosecond on the
# SRAM read paths. On each path still missing, the logic cell with the longest delay that has a
# faster twin (RVT to LVT, LVT to SLVT) takes it. A twin shares footprint and pins, so every route
# stands and no route follows. Flops keep their masters, so that no hold path speeds up from its
# launching register; a swapped cell that brings any hold path below zero goes back.
proc faster_twin {cell} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[regsub "${from}\$" $cell $to twin]} {
            return $twin
        }
    }
    return ""
}

proc worst_hold {} {
    set worst 0
    foreach corner [backend_corners] {
        set worst [expr {min($worst, [sta::worst_negative_slack -min -corner $corner])}]
    }
    return $worst
}

set hold_before [worst_hold]
set swapped 0
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    # Every path is read before any swap, which invalidates them.
    set candidates {}
    foreach path $paths {
        set best ""
        set best_delay 0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && $previous ne ""
                && ![catch {get_cells -of_objects $pin} inst] && $inst ne ""} {
                set cell [get_property $inst ref_name]
                set twin [faster_twin $cell]
                if {![string match SDF* $cell] && ![string match DFF* $cell] && $twin ne ""
                    && [llength [get_lib_cells -quiet */$twin]] > 0} {
                    set delay [expr {$arrival - $previous}]
                    if {$delay > $best_delay} {
                        set best [list [get_full_name $inst] $cell $twin]
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        if {$best ne ""} {
            lappend candidates [list {*}$best [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    set done {}
    set progress 0
    foreach candidate $candidates {
        lassign $candidate name cell twin endpoint slack
        if {$name in $done} continue
        lappend done $name
        set inst [get_cells $name]
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        if {[worst_hold] < $hold_before} {
            replace_cell $inst [lindex [get_lib_cells */$cell] 0]
            puts [format "last swap: %s (%s) on the path to %s (%.2f ps) stays, its twin breaks hold" $name $cell $endpoint $slack]
            continue
        }
        puts [format "last swap: %s %s to %s on the path to %s (%.2f ps)" $name $cell $twin $endpoint $slack]
        incr swapped
        incr progress
    }
    if {$progress == 0} {
        break
    }
}
puts "last swap: $swapped cells to a faster twin"
report_backend_timing "after last swaps"
report_vt_share "last swap"
check_placement -verbose
save_stage
