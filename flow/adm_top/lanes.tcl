# CROSSBAR LANES
# Lanes through the owner decode are left to repair, and the others get a repeated trunk along the
# spine. The pitch and the repeater are those of the repeated-wire delay in doc/plan.rst (Crossbar
# lanes), where a BUFx12f every 120 um costs 0.39 ps/um on M6 and 0.51 ps/um on M4 at SS.
set lane_pitch 120.0
set lane_repeater BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Spine between the two rows of slices.
set spine_low 0.0
set spine_high 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MX R180}} {
        set spine_low [expr {max($spine_low, [$box yMax] / double($micron))}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin] / double($micron))}]
    }
}

# LANE NETS
# Driven by a slice's xbar_enq_data, xbar_rel_data or xbar_rsp_out pin, and loaded by slice pins
# and buffers alone. Buffers already on a lane are taken out first.
set lanes {}
set old_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![regexp {^xbar_(enq_data|rel_data|rsp_out)} [[$iterm getMTerm] getName]]} continue
        set frontier [list [$iterm getNet]]
        set buffers {}
        set plain 1
        while {[llength $frontier] && $plain} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock]} continue
                if {![string match BUF* [[$load_inst getMaster] getName]]} {
                    set plain 0
                    break
                }
                lappend buffers [$load_inst getName]
                lappend frontier [[$load_inst findITerm Y] getNet]
            }
            if {[llength [$net getBTerms]]} {
                set plain 0
            }
        }
        if {!$plain} continue
        lappend lanes $iterm
        lappend old_buffers {*}$buffers
    }
}
# remove_buffers with no names strips every buffer of the design.
if {[llength $old_buffers]} {
    remove_buffers {*}$old_buffers
}
puts "lanes: [llength $lanes] lane nets, [llength $old_buffers] buffers taken out"

# TRUNKS
# The lanes' rows are spread evenly over the spine, so that their horizontal wires use its whole
# height. Repeaters are placed from the far end back to the source, each taking every load on the
# lane net that lies beyond it.
set margin 6.0
set row_count [llength $lanes]
set index 0
set repeaters 0
foreach driver $lanes {
    set net [$driver getNet]
    # insert_buffer appends the same number to the buffer's and the net's name, so the two need
    # different stems: a net named as an instance breaks the netlist in Yosys and the SPEF in sta.
    set name [regsub -all {[\[\]]} "[[$driver getInst] getName]_[[$driver getMTerm] getName]" _]
    lassign [pin_centre $driver] source_x source_y
    set lane_y [expr {$spine_low + $margin + ($spine_high - $spine_low - 2 * $margin) * ($index + 0.5) / $row_count}]
    incr index

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach side {1 -1} {
        set reach 0.0
        foreach load $loads {
            set reach [expr {max($reach, $side * ([lindex [pin_centre $load] 0] - $source_x))}]
        }
        set count [expr {int(floor($reach / $lane_pitch))}]
        for {set step $count} {$step >= 1} {incr step -1} {
            set x [expr {$source_x + $side * $step * $lane_pitch}]
            set beyond {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$side * ([lindex [pin_centre $iterm] 0] - $x) >= 0} {
                    lappend beyond [sta_pin $iterm]
                }
            }
            if {![llength $beyond]} continue
            set tag [expr {$side > 0 ? "east" : "west"}]
            insert_buffer -buffer_cell $lane_repeater -net [get_nets [$net getName]] -load_pins $beyond \
                -location [list $x $lane_y] -buffer_name lane_${name}_${tag}_$step -net_name lane_${name}_${tag}_${step}_net
            incr repeaters
        }
    }

    # Head repeater beside the source pin, in the spine.
    set head_y [expr {$source_y > $lane_y ? $source_y - 2.0 : $source_y + 2.0}]
    set all {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend all [sta_pin $iterm]
        }
    }
    insert_buffer -buffer_cell $lane_repeater -net [get_nets [$net getName]] -load_pins $all \
        -location [list $source_x $head_y] -buffer_name lane_${name}_head -net_name lane_${name}_head_net
    incr repeaters
}
puts "lanes: $repeaters repeaters of $lane_repeater, pitch $lane_pitch um, spine $spine_low to $spine_high um"
