source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_estimate.tcl]
load_backend_stage 0
set reports [file rootname $::env(OUTPUT)]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Inputs that feed only slices were left unbuffered at placement, where the slice had no timing
# view yet.
buffer_ports -inputs

# NETS BETWEEN SLICES
# With the slice views read, the crossbar and scan nets between slices have timing arcs at both ends
# for the first time, so they are buffered here before the tree. Lane data and responses get their
# repeated trunks (lanes.tcl); the owner decode, the scan links and the rest get a repeater at least
# every 180 um.
source [file join [file dirname [info script]] lanes.tcl]
estimate_parasitics -placement
repair_design -max_wire_length 180
detailed_placement

# SLICE RESET
# Repair hangs the slices' own reset buffer deep in the reset tree of the top's registers, about
# 150 ps from the synchronizer. It is moved back to the tree's root.
foreach inst [$block getInsts] {
    if {[string match slice_reset_buffer* [$inst getName]]} {
        set slice_reset [$inst findITerm A]
    }
}
set reset_net [$slice_reset getNet]
while {1} {
    set driver [$reset_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set reset_net [[[$driver getInst] findITerm A] getNet]
}
$slice_reset disconnect
$slice_reset connect $reset_net
puts "slice reset buffer now on [$reset_net getName]"

# SLICE RESET TRUNK
# Repair left the slices' reset as a chain of buffers that reached the far slices 480 ps after the
# synchronizer's output, against their 600 ps input budget (-64.7 ps at u_slice_7 and u_slice_3
# in top-route-standin-5626008). The reset gets a trunk like a lane's: the slice reset buffer in
# the spine at the synchronizer's x, then a repeater every lane pitch along the spine's middle,
# each taking every rst_n pin beyond it.
set reset_buffer [$slice_reset getInst]
set reset_out [[$reset_buffer findITerm Y] getNet]
set frontier [list $reset_out]
set reset_repeaters {}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} continue
        if {![string match BUF* [[$load_inst getMaster] getName]]} {
            error "slice reset: [$load_inst getName] on [$net getName] is no buffer"
        }
        lappend reset_repeaters [$load_inst getName]
        lappend frontier [[$load_inst findITerm Y] getNet]
    }
}
# remove_buffers with no names strips every buffer of the design.
if {[llength $reset_repeaters]} {
    remove_buffers {*}$reset_repeaters
}
set reset_out [[$reset_buffer findITerm Y] getNet]
set reset_pins {}
foreach iterm [$reset_out getITerms] {
    if {[$iterm isInputSignal]} {
        if {![[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "rst_n"} {
            error "slice reset: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no slice rst_n pin"
        }
        lappend reset_pins $iterm
    }
}
if {[llength $reset_pins] != 8} {
    error "slice reset: [llength $reset_pins] rst_n pins on [$reset_out getName], expected 8"
}
set reset_y [expr {($spine_low + $spine_high) / 2.0}]
lassign [pin_centre [$reset_net getFirstOutput]] source_x
$reset_buffer setLocation [expr {int($source_x * $micron)}] [expr {int(($reset_y + 2.0) * $micron)}]
set reset_trunk 0
foreach side {1 -1} {
    set reach 0.0
    foreach iterm $reset_pins {
        set reach [expr {max($reach, $side * ([lindex [pin_centre $iterm] 0] - $source_x))}]
    }
    for {set step [expr {int(floor($reach / $lane_pitch))}]} {$step >= 1} {incr step -1} {
        set x [expr {$source_x + $side * $step * $lane_pitch}]
        set beyond {}
        foreach iterm [$reset_out getITerms] {
            if {[$iterm isInputSignal] && $side * ([lindex [pin_centre $iterm] 0] - $x) >= 0} {
                lappend beyond [sta_pin $iterm]
            }
        }
        if {![llength $beyond]} continue
        set tag [expr {$side > 0 ? "east" : "west"}]
        insert_buffer -buffer_cell $lane_repeater -net [get_nets [$reset_out getName]] -load_pins $beyond \
            -location [list $x $reset_y] -buffer_name slice_reset_${tag}_$step -net_name slice_reset_${tag}_${step}_net
        incr reset_trunk
    }
}
detailed_placement
puts "slice reset: [llength $reset_repeaters] repair buffers taken out, $reset_trunk trunk repeaters from x $source_x um"

# SLICES OFF THE CLOCK NET
# The builder's macro tree clocked the outer slice columns 100 ps after the inner ones, so the slices
# get a symmetric trunk of their own, built after the register tree.
set clock_net [[$block findBTerm clk] getNet]
set slices {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slices [$iterm getInst]
        $iterm disconnect
    }
}
if {[llength $slices] != 8} {
    error "[llength $slices] slice clock pins on clk, expected 8"
}

proc add_clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# REGISTER TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
set register_roots [$clock_net getITerms]

# ISOLATED REGISTERS
# A few registers stand beside a slice's pins (cfg_valid[1] and [5] next to their slices'
# configuration inputs) with no other sink within the 50 um clustering diameter. Sink clustering
# still adds each to a cluster over 100 um away, and the leaf buffer then drives a wire of up to
# 136 um to it (210 ps of clock slew at TT). A sink more than 50 um from its leaf buffer gets a copy
# of that buffer beside it, on the same input net, and the leaf buffer moves to the centre of what
# it keeps.
proc inst_centre {inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc distance {from to} {
    lassign [inst_centre $from] x0 y0
    lassign [inst_centre $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
        lappend leaf_buffers $inst
    }
}
set isolated 0
foreach leaf $leaf_buffers {
    set kept_x {}
    set kept_y {}
    set far {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $leaf} continue
        if {[distance $leaf [$iterm getInst]] > 50.0} {
            lappend far $iterm
        } else {
            lassign [inst_centre [$iterm getInst]] x y
            lappend kept_x $x
            lappend kept_y $y
        }
    }
    if {![llength $far] || ![llength $kept_x]} continue
    foreach iterm $far {
        set sink [$iterm getInst]
        lassign [inst_centre $sink] x y
        puts [format "isolated sink %s %.1f um from %s" [$sink getName] [distance $leaf $sink] [$leaf getName]]
        set net [odb::dbNet_create $block clknet_isolated_$isolated]
        $net setSigType CLOCK
        $iterm disconnect
        lappend leaf_buffers [add_clock_buffer clkbuf_isolated_$isolated [[$leaf getMaster] getName] $x $y \
            [[$leaf findITerm A] getNet] $net]
        $iterm connect $net
        incr isolated
    }
    set box [$leaf getBBox]
    set x [expr {[tcl::mathop::+ {*}$kept_x] / [llength $kept_x]}]
    set y [expr {[tcl::mathop::+ {*}$kept_y] / [llength $kept_y]}]
    $leaf setLocation [expr {int($x * $micron - [$box getDX] / 2)}] [expr {int($y * $micron - [$box getDY] / 2)}]
}
puts "$isolated isolated clock sinks given a leaf buffer of their own"

# LONG BRANCHES
# Most wires between two levels of the register tree are under 55 um long, except where a leaf stands
# far from the rest: the copies above, and the leaf of cfg_valid[3] and [7] beside the east slices,
# 201 um from its parent. Such a leaf is clocked 25 to 55 ps after the others. It is fed instead from
# the nearest ancestor from which the way to it, cut into as many wires as the levels in between,
# has no wire over 60 um, through copies of the buffers of those levels. Its depth and buffer sizes
# then stay those of every other branch.
proc clock_parent {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        return ""
    }
    return [$driver getInst]
}

set branch_step 60.0
set branches 0
foreach leaf $leaf_buffers {
    set parent [clock_parent $leaf]
    if {$parent eq "" || [distance $parent $leaf] <= $branch_step} continue
    set skipped [list $parent]
    set ancestor [clock_parent $parent]
    while {$ancestor ne "" && [distance $ancestor $leaf] > $branch_step * ([llength $skipped] + 1)} {
        lappend skipped $ancestor
        set ancestor [clock_parent $ancestor]
    }
    if {$ancestor eq ""} {
        error "no ancestor of [$leaf getName] within [format %.0f $branch_step] um a level"
    }
    lassign [inst_centre $ancestor] x0 y0
    lassign [inst_centre $leaf] x1 y1
    set wires [expr {[llength $skipped] + 1}]
    set net [[$ancestor findITerm Y] getNet]
    set index 1
    foreach level [lreverse $skipped] {
        set output [odb::dbNet_create $block clknet_branch_${branches}_$index]
        $output setSigType CLOCK
        add_clock_buffer clkbuf_branch_${branches}_$index [[$level getMaster] getName] \
            [expr {$x0 + ($x1 - $x0) * $index / $wires}] [expr {$y0 + ($y1 - $y0) * $index / $wires}] $net $output
        set net $output
        incr index
    }
    puts [format "long branch: %s %.1f um from %s, now fed from %s %.1f um away through %d buffers" [$leaf getName] \
        [distance $parent $leaf] [$parent getName] [$ancestor getName] [distance $ancestor $leaf] [llength $skipped]]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    incr branches
}
puts "$branches long branches rebuilt"

# SLICE TRUNK
# Spine centre, then the middle of each half, then each column between its north and south slice,
# with repeaters at most 120 um apart. Every branch has the same length, since the columns are evenly
# spaced and the rows mirrored.
proc slice_clock_pin {inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$inst findITerm clk] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

set columns {}
foreach inst $slices {
    lassign [slice_clock_pin $inst] x y
    dict lappend columns [format %.3f $x] $inst
}
set column_x [lsort -real [dict keys $columns]]
set pin_y {}
foreach inst $slices {
    lappend pin_y [lindex [slice_clock_pin $inst] 1]
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]

# A chain of buffers from a net through the given points; returns the last buffer's output net.
# A buffer must not share its output net's name, because a SPEF reader then takes the net's inner
# nodes (NET:INDEX) for pins of the buffer and drops their parasitics.
proc add_clock_chain {name master input points} {
    set block [ord::get_db_block]
    set net $input
    set index 0
    foreach point $points {
        set output [odb::dbNet_create $block ${name}_$index]
        $output setSigType CLOCK
        add_clock_buffer ${name}_buffer_$index $master {*}$point $net $output
        set net $output
        incr index
    }
    return $net
}

# Points from one place to another, so that no wire between buffers is longer than the step.
proc clock_points {from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    return $points
}

# The port's net is kept short: a repeater stands right inside the pin, and more follow down the
# middle channel to the spine centre, where the register tree's root and the trunk branch off.
set step 140.0
# The die is wider than planned, so the trunk buffers are SLVT to keep the slices' insertion near budget.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {[$port_box yMin] / double($micron) - 4.0}]
set spine_net [add_clock_chain clk_spine $trunk_buffer $clock_net \
    [concat [list [list $port_x $port_y]] [clock_points [list $port_x $port_y] [list $centre_x $spine_y] $step]]]
foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $spine_net
}

foreach half {0 1} {
    set members [lrange $column_x [expr {$half * 2}] [expr {$half * 2 + 1}]]
    set half_x [expr {([lindex $members 0] + [lindex $members 1]) / 2.0}]
    set half_net [add_clock_chain clk_slice_half_$half $trunk_buffer $spine_net \
        [clock_points [list $centre_x $spine_y] [list $half_x $spine_y] $step]]
    foreach x $members {
        set index [lsearch $column_x $x]
        set column_net [add_clock_chain clk_slice_column_$index $trunk_buffer $half_net \
            [clock_points [list $half_x $spine_y] [list $x $spine_y] $step]]
        foreach inst [dict get $columns [format %.3f $x]] {
            [$inst findITerm clk] connect $column_net
        }
    }
}
detailed_placement

# TRUNK WIRES
# The trunk runs on M5 to M7 (set_routing_layers) with double spacing. The width table of M6 and
# M7 allows no double width, so the spacing alone keeps the coupling down.
create_ndr -name clock_trunk -spacing {M5 0.048 M6:M7 0.064}
foreach net [$block getNets] {
    if {[string match clk_spine_* [$net getName]] || [string match clk_slice_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER TREE DELAY
# A slice's registers are clocked at its pin's arrival plus the slice's own tree, which its view
# gives as its shortest and longest clock tree paths. Delay buffers go in series ahead of the
# register tree's root, one at a time, until the top's registers are past the slices' latest. The
# count kept is the one with the least chip skew at the worse of SS and FF, and of equal ones the
# one that centres the top's registers best on the slices' window. The hold this leaves on the
# ports into the slices (enq_*, rel_*, cfg_*) is repaired in the data below, not by a later clock.
proc port_path_slack {} {
    set setup 1e6
    set hold 1e6
    foreach pin [get_pins {u_slice_*/enq_* u_slice_*/rel_*}] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match dec_* [$bterm getName]]} continue
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    return [list $setup $hold]
}

proc add_delay_buffer {index} {
    global register_roots block micron
    set box [[[lindex $register_roots 0] getInst] getBBox]
    set feed [[lindex $register_roots 0] getNet]
    set delay_net [odb::dbNet_create $block clk_register_delay_$index]
    $delay_net setSigType CLOCK
    foreach iterm $register_roots {
        $iterm disconnect
        $iterm connect $delay_net
    }
    set buffer [add_clock_buffer clk_register_delay_buffer_$index BUFx4_ASAP7_75t_L \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] $feed $delay_net]
    set register_roots [list [$buffer findITerm A]]
    estimate_parasitics -placement
}

proc remove_delay_buffer {index previous_roots} {
    global register_roots block
    set buffer [$block findInst clk_register_delay_buffer_$index]
    set feed [[$buffer findITerm A] getNet]
    set delay_net [[$buffer findITerm Y] getNet]
    foreach iterm $previous_roots {
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    set register_roots $previous_roots
    estimate_parasitics -placement
}

proc chip_clock_score {} {
    set worst 0.0
    foreach {corner liberty} [list slow $::env(SLICE_LIB_SLOW) fast $::env(SLICE_LIB_FAST)] {
        set window [chip_clock_window $corner $liberty]
        set worst [expr {max($worst, [dict get $window skew])}]
        if {$corner eq "slow"} {
            set slow $window
        }
    }
    return [list $worst [dict get $slow gap] [dict get $slow top_min] [dict get $slow slice_max]]
}

set delay_buffers 0
set scores {}
set roots_before {}
while {1} {
    lassign [chip_clock_score] skew gap top_min slice_max
    puts [format "%d delay buffers: chip skew %.1f ps at the worse corner, top registers %.1f ps early at SS" \
        $delay_buffers $skew $gap]
    lappend scores [list $delay_buffers $skew [expr {abs($gap)}]]
    if {$top_min > $slice_max || $delay_buffers == 20} break
    lappend roots_before $register_roots
    add_delay_buffer $delay_buffers
    incr delay_buffers
}
set least_skew [lindex [lsort -real -index 1 $scores] 0 1]
foreach score [lsort -real -index 2 $scores] {
    if {[lindex $score 1] <= $least_skew + 1.0} {
        set kept [lindex $score 0]
        break
    }
}
while {$delay_buffers > $kept} {
    incr delay_buffers -1
    remove_delay_buffer $delay_buffers [lindex $roots_before end]
    set roots_before [lrange $roots_before 0 end-1]
}
puts "register tree: $delay_buffers delay buffers kept"

# The port budgets now count from a top register near the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable
detailed_placement
estimate_parasitics -placement
lassign [port_path_slack] setup hold
puts [format "port paths: setup %.1f ps, hold %.1f ps, %d delay buffers" $setup $hold $delay_buffers]
report_clock_arrival "after the tree"
report_chip_clock_estimate "after the tree"
report_backend_timing "after the tree"

# REPAIR
# Hold buffers land mostly on the input ports into the slices, where the top's registers and the
# slices' registers now share one clock window.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_arrival "repaired"
report_chip_clock_estimate "repaired"
report_backend_timing "repaired"
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.hold.txt
report_endpoint_groups max $reports.setup_ends.txt
report_endpoint_groups min $reports.hold_ends.txt
report_cell_summary

save_backend_stage
