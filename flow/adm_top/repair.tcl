source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] long_nets.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]
load_backend_stage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports [file rootname $::env(OUTPUT)]

# PARASITICS OF THE ROUTED TOP
# ASAP7 has one set of extraction rules, so the one SPEF is read for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

report_clock_arrival "routed"
report_backend_timing "routed"
report_electrical "routed"
report_endpoint_groups max $reports.setup_ends_routed.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports.electrical_routed.txt

# STATE BEFORE THE EDITS
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set cells_before [dict create]
set fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set cells_before [$inst getName] [footprint_state $inst]
    }
}
set pins_before [net_pin_lists $block]
puts "repair: [dict size $cells_before] cells, [llength $fill] fill cells"

# The decap and fillers went in ahead of detailed routing and leave no room for new cells. They
# are put back where nothing new stands once the repair is placed.
remove_fillers

# MANAGEMENT CLOCK PORT
# The tree builder put the mgmt_clk root buffer at the centre of its sinks, 441 um from the port on
# the die's left edge, and the port's net alone read 588 ps of slew at SS in top-backend-41f9d1c.
# As for clk, a repeater stands right inside the pin and more follow, no wire between them longer
# than the step, up to the root buffer.
proc add_clock_chain {name master input points} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set net $input
    set index 0
    foreach point $points {
        lassign $point x y
        set output [odb::dbNet_create $block ${name}_$index]
        $output setSigType CLOCK
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer_$index]
        $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        set net $output
        incr index
    }
    return $net
}

set port_net [[$block findBTerm mgmt_clk] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
    error "mgmt_clk drives [llength $port_loads] pins, expected the tree's root buffer alone"
}
set root_pin [lindex $port_loads 0]
if {[string match mgmt_clk_port_buffer_* [[$root_pin getInst] getName]]} {
    # A second round finds the port on the repeaters of the first.
    puts "mgmt_clk: the port drives [[$root_pin getInst] getName], already on repeaters"
} else {
    set root_box [[$root_pin getInst] getBBox]
    set root_x [expr {[$root_box xMin] / double($micron)}]
    set root_y [expr {[$root_box yMin] / double($micron)}]
    set port_box [[lindex [[$block findBTerm mgmt_clk] getBPins] 0] getBBox]
    set port_x [expr {[$port_box xMax] / double($micron) + 4.0}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
    set step 120.0
    set count [expr {int(ceil(hypot($root_x - $port_x, $root_y - $port_y) / $step))}]
    set points [list [list $port_x $port_y]]
    for {set i 1} {$i < $count} {incr i} {
        lappend points [list [expr {$port_x + ($root_x - $port_x) * $i / $count}] [expr {$port_y + ($root_y - $port_y) * $i / $count}]]
    }
    $root_pin disconnect
    $root_pin connect [add_clock_chain mgmt_clk_port BUFx12f_ASAP7_75t_SL $port_net $points]
    foreach net [$block getNets] {
        if {[string match mgmt_clk_port_* [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
    puts "mgmt_clk: [llength $points] repeaters from the port at x $port_x um to the root buffer at x $root_x um"
}

# GUIDES FOR THE RESIZER
# The resizer's edits call back into the global router, which needs its own routes in the session.
# It also destroys the wires of every net on a cell that it touches, so the wires are detached
# while it works and the kept ones attached again after.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.1
set long_nets [mark_long_nets]
global_route -allow_congestion
unmark_long_nets $long_nets
set held [detach_wires $block]
global_route -start_incremental

# The global route drops the extracted parasitics from the session (the worst setup slack read
# +314.4 ps after it, against +20.6 ps before), so the extraction is read again. The mgmt_clk
# repeaters' nets have none until the next extraction.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
report_backend_timing "extraction read again"
report_electrical "extraction read again"

# SLEW AND CAPACITANCE
# The routed nets keep their extracted parasitics, and repair_design sizes a driver before it
# buffers. A new buffer's nets have no parasitics until the next extraction (EST-0027), so the
# stage is judged on the extraction after its route, never on the figures below.
# Wire buffers are BUFx4f or stronger here. The new nets have no parasitics, and on wire-load
# estimates the resizer drove long wires with BUFx2: 214 of the top's wire buffers after the second
# round are BUFx2, and two of the three nets over the slew limit then are driven by one
# (top-repair2-ed2e843). Hold repair may still use them.
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 5 -verbose
unset_dont_use $weak_buffers
report_electrical "after repair_design"
report_backend_timing "after repair_design"
puts "repair: repair_design [expr {[clock seconds] - $start}] s"

# SLEW LEFT BY THE RESIZER
# repair_design buffers a net by its own estimate of the wire, which on a few long nets reads well
# under their extraction: six load pins at 329 to 352 ps came through three rounds unchanged, each
# at the far end of a BUFx16f or BUFx24 driver. Each load pin still over the limit on its extracted
# net gets a repeater halfway from its driver, which takes that load alone.
proc box_centre {box} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

regexp {repair[0-9]*} [file tail $::env(OUTPUT)] round
report_check_types -max_slew -violators -digits 1 > $reports.electrical_resized.txt
set channel [open $reports.electrical_resized.txt]
set slew_report [read $channel]
close $channel
set split 0
foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        error "repair: unread line in the slew report: $line"
    }
    set load [$block findITerm $pin]
    if {$load eq "NULL" || ![$load isInputSignal]} {
        puts "repair: $pin is no load pin and keeps its slew"
        continue
    }
    set net [$load getNet]
    set source {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [box_centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        set source [box_centre [[lindex [$bterm getBPins] 0] getBBox]]
    }
    if {![llength $source]} {
        error "repair: the net of $pin has no driver"
    }
    lassign $source source_x source_y
    lassign [box_centre [$load getBBox]] load_x load_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
        -location [list [expr {($source_x + $load_x) / 2.0}] [expr {($source_y + $load_y) / 2.0}]] \
        -buffer_name ${round}_slew_buffer_$split -net_name ${round}_slew_net_$split
    puts [format "repair: %s split from its driver at %.1f %.1f um, repeater at the midpoint" $pin $source_x $source_y]
    incr split
}
puts "repair: $split loads split from their drivers"
report_electrical "after the splits"

# SETUP
# Endpoints within the margin only, and no gate cloning: on the routed slice a clone sized here on
# estimated nets drove a 400 ps slew once routed.
set start [clock seconds]
repair_timing -setup -setup_margin 10 -skip_gate_cloning -repair_tns 100 -max_iterations 300 -verbose
report_backend_timing "after setup repair"
puts "repair: setup [expr {[clock seconds] - $start}] s"

# HOLD
set start [clock seconds]
repair_timing -hold -hold_margin 10 -setup_margin 0 -skip_gate_cloning -verbose
report_backend_timing "after hold repair"
report_electrical "after hold repair"
puts "repair: hold [expr {[clock seconds] - $start}] s"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that the repair left alone is locked, so that only new and resized cells move.
set locked [lock_unchanged_cells $block $cells_before]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED CELLS
set changed [changed_cells $block $cells_before]

# FILL AGAIN
# Each earlier fill cell comes back in its own place unless a changed cell overlaps it. Where one
# does, the rest of that fill cell's span is filled again with the same flavour's decap and filler
# cells, widest first. filler_placement can't do this: it sees no fill cell that stands, and laid
# its own over the restored ones.
set bin [expr {10 * $micron}]
set occupied [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend occupied "$x [$box yMin]" [list [$box xMin] [$box xMax]]
    }
}
proc fill_masters {vt} {
    set masters {}
    foreach size {10 6 4 2 1} {
        lappend masters [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_$vt]
    }
    lappend masters [[ord::get_db] findMaster FILLER_ASAP7_75t_$vt] [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
    return [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
}
# New fill cells are named by round (REPAIR_FILL, REPAIR2_FILL), so that a second round's names
# stay clear of the first's.
regexp {repair[0-9]*} [file tail $::env(OUTPUT)] round
set fill_prefix [string toupper $round]_FILL
set restored 0
set refilled 0
set new_fill 0
foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set spans {}
    for {set column [expr {$x / $bin}]} {$column <= $x_max / $bin} {incr column} {
        if {![dict exists $occupied "$column $y"]} continue
        foreach span [dict get $occupied "$column $y"] {
            if {[lindex $span 0] < $x_max && $x < [lindex $span 1]} {
                lappend spans $span
            }
        }
    }
    if {![llength $spans]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    # The free gaps of the span, between the changed cells on it.
    set gaps {}
    set cursor $x
    foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
        lassign $span low high
        if {$low > $cursor} {
            lappend gaps [list $cursor [expr {min($low, $x_max)}]]
        }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < $x_max} {
        lappend gaps [list $cursor $x_max]
    }
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
    foreach gap $gaps {
        lassign $gap low high
        foreach candidate [fill_masters $vt] {
            while {$low + [$candidate getWidth] <= $high} {
                set inst [odb::dbInst_create $block $candidate ${fill_prefix}_$new_fill]
                $inst setOrient $orient
                $inst setLocation $low $y
                $inst setPlacementStatus PLACED
                incr new_fill
                set low [expr {$low + [$candidate getWidth]}]
            }
        }
        if {$low != $high} {
            error "repair: a gap of [expr {$high - $low}] database units at $low $y takes no fill cell"
        }
    }
    incr refilled
}
puts "repair: $restored of [llength $fill] fill cells back in place, $refilled spans filled again with $new_fill cells"
global_connect
check_placement -verbose

# WIRES TO ROUTE AGAIN
# Every net with a new, moved or resized cell on it, or with other pins than before, is routed
# again. The others get their wires back.
set rerouted [nets_to_reroute $block $changed $pins_before]
lassign [restore_wires $block $held $rerouted] attached dropped
puts "repair: [llength $changed] cells new, moved or resized; [dict size $rerouted] nets to route, $attached wires kept, $dropped dropped"

# Guides for the nets to route, with the long nets held on M5 to M7 as in the global-route stage.
set long_nets [mark_long_nets]
global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion.rpt
unmark_long_nets $long_nets

report_cell_summary
save_backend_stage
