source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# PARASITICS OF THE ROUTED SLICE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.routed.spef
foreach corner [backend_corners] {
    read_spef -corner $corner $reports.routed.spef
}
report_backend_timing "routed"

# The stage writes only the list of swaps. extract_parasitics drops the wires' patches from the
# database in memory (Min_Area and corner-spacing markers at sign-off), so eco_apply.tcl makes the
# swaps on the routed database in a session of its own, without extraction.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc write_swaps {path} {
    global block masters
    set channel [open $path w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict get $masters $name] ne $master} {
            puts $channel [list $name $master]
            incr count
        }
    }
    close $channel
    puts "eco: $count swaps written to $path"
}

set clean 1
foreach corner [backend_corners] {
    if {[sta::worst_negative_slack -max -corner $corner] < 0 || [sta::worst_negative_slack -min -corner $corner] < 0} {
        set clean 0
    }
}
if {$clean} {
    puts "eco: no setup or hold miss, nothing to repair"
    write_swaps $::env(OUTPUT)
    exit
}

# REPAIR BY VT SWAP
# A cell and its faster or slower twin share footprint and pins, so the routes stand. A repair that
# buffers, moves or resizes cells would need the changed nets routed again, and detailed_route
# crashed in pin access after an incremental global route on this database.
#
# The global router keeps a callback on every cell swap, which crashed (addDirtyNet) with no
# global route in the session, so the guides are made again first. The resizer then destroyed the
# wires of every net on a swapped cell (2,321 nets open at sign-off), so the wires are detached
# while it works and attached again after.
global_route -allow_congestion
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend held [list $net $wire]
    }
}
# LAUNCH AND CAPTURE FLOPS
# The resizer leaves every scan flop alone (SDF* is dont_use, since the flow maps plain flops and
# swaps in the scan twins itself), and the routed slice's last misses start on an SDFHx1 in LVT or
# RVT whose QN drives 13 to 23 fF: the port's inverter or the first gate, and the next scan input.
# The SLVT twin shares footprint and pins and is about 27 ps faster there at SS (CLK to QN at
# 20 fF: 162 ps rising in LVT, 135 ps in SLVT). Each flop that starts or ends a path within the
# margin goes to its SLVT twin before the resizer swaps the logic; hold is repaired after.
proc swap_path_flops {margin} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    set chosen [dict create]
    foreach end $ends {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
            set cell [get_property $inst ref_name]
            if {[string match SDFH* $cell] && [regsub {_ASAP7_75t_(L|R)$} $cell {_ASAP7_75t_SL} twin]} {
                dict set chosen [get_full_name $inst] $twin
            }
        }
    }
    dict for {name twin} $chosen {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }
    puts "eco: [llength $ends] endpoints within $margin ps, [dict size $chosen] flops to their SLVT twin"
}
swap_path_flops 5.0
report_backend_timing "after flop swap"

# Pin swaps are skipped because only the masters go to eco_apply.tcl.
repair_timing -setup -sequence vt_swap -skip_pin_swap -repair_tns 100 -max_iterations 200 -verbose

# The vt_swap sequence can still size a cell up (two cells on the repaired slice). Another size
# moves the pins under the kept wires, which LVS found as shorts and opens, so those cells get
# their own master back while the wires are detached.
proc footprint {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name {}
}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set before [dict get $masters $name]
    if {[footprint $before] ne [footprint [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        incr restored
    }
}
puts "eco: $restored resized cells given their own master back"

foreach pair $held {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
puts "eco: wires of [llength $held] nets attached again"
report_backend_timing "after VT swap"

# HOLD BY VT SWAP
# A short path that misses hold gets one of its cells swapped to its slower twin, the cell with
# the most setup slack first, as long as that slack stays above the margin.
proc slower_twin {cell} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[regsub "${from}\$" $cell $to twin]} {
            return $twin
        }
    }
    return ""
}

proc repair_hold_by_vt {setup_margin rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -sort_by_slack]
        if {[llength $paths] == 0} {
            return
        }

        # Every path is read before any slack query or swap, since either invalidates them.
        set path_pins [lmap path $paths {lmap point [get_property $path points] {get_property $point pin}}]
        set chosen [dict create]
        foreach pins $path_pins {
            set best ""
            set best_slack $setup_margin
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} continue
                if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
                set twin [slower_twin [get_property $inst ref_name]]
                if {$twin eq "" || [llength [get_lib_cells -quiet */$twin]] == 0} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack > $best_slack} {
                    set best [list $inst $twin]
                    set best_slack $slack
                }
            }
            if {$best ne ""} {
                dict set chosen {*}$best
            }
        }
        dict for {inst twin} $chosen {
            replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        }
        puts "eco: hold round $round, [llength $paths] paths, [dict size $chosen] cells to a slower twin"
        if {[dict size $chosen] == 0} {
            return
        }
    }
}

# The resizer estimates the nets of the cells that it swapped, so hold is judged on a new
# extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.swapped.spef
foreach corner [backend_corners] {
    read_spef -corner $corner $reports.swapped.spef
}
report_backend_timing "extracted after VT swap"
repair_hold_by_vt 20 5
report_backend_timing "after hold repair"
foreach corner [backend_corners] {
    if {[sta::worst_negative_slack -min -corner $corner] < 0} {
        puts "eco: hold misses at $corner remain"
    }
}
report_vt_share "eco"
write_swaps $::env(OUTPUT)

