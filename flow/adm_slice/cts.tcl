source [file join [file dirname [info script]] backend.tcl]
load_backend_stage 0
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]
report_vt_share "placed"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# flops. Their clock pins leave the net while the tree is built and join the register tree after.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# CLOCK TREE
# BUFx12 throughout, with the clock wires estimated on M5 (common.tcl). The buffers are SLVT: an
# LVT tree reached 306 ps of insertion at SS, over the slice's 280 ps budget, and SLVT takes
# about 25 ps off for some 700 buffers. The tree gets no non-default rule, because timing repair
# after the tree can stop on one (ODB-0445).
set tree_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# BALANCING
# The tree builder hangs the two pending-entry gates at the west edge on the east half of its
# gate tree, so their 160 flops arrive last, and its latency balancer then pads the register
# tree with two delay buffers (about 45 ps at SS) to match them. The delay buffers come out,
# every clock gate whose registers then arrive late is hung on the register tree, and each SRAM
# clock pin gets a buffer of its own on the register tree, fed where its arrival lands among the
# flops. A read clock aims at the mean of the flops on the ungated tree. A write clock aims 25 ps
# later, because no path starts at it and the counter banks' write data is the slice's worst
# setup path.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Timing pins are found by instance, since flat names with escaped brackets do not match.
proc timing_pin {iterm} {
    global timing_cells
    set inst [$iterm getInst]
    set id [$inst getId]
    if {![info exists timing_cells($id)] || [sta::sta_to_db_inst $timing_cells($id)] ne $inst} {
        array unset timing_cells
        foreach cell [get_cells -hierarchical *] {
            set timing_cells([[sta::sta_to_db_inst $cell] getId]) $cell
        }
    }
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects $timing_cells($id)] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "cts: no timing pin for [$inst getName]/$name"
}

# Rising clock arrival at SS in ps, midway between early and late.
proc arrival {iterm} {
    set pin [timing_pin $iterm]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} {
        error "cts: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [expr {[dict get $arrivals clk slow] * 1e12}]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc ungated_nets {} {
    set root [[[ord::get_db_block] findBTerm clk] getNet]
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_buffer $inst]} continue
            set net [[output_of $inst] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc sinks_below {iterm} {
    set inst [$iterm getInst]
    if {![is_buffer $inst] && ![is_gate $inst]} {
        return [list $iterm]
    }
    set sinks {}
    foreach load [[[output_of $inst] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            lappend sinks {*}[sinks_below $load]
        }
    }
    return $sinks
}

# Every ungated net with its driver's arrival and its pins' places.
proc tap_table {} {
    sta::worst_slack_cmd max
    set table {}
    foreach net [ungated_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [lrange [$iterm getAvgXY] 1 2]
        }
        lappend table [list $net [arrival $driver] $points]
    }
    return $table
}

# The pin moves to the ungated net within 40 um where the driver's arrival, plus the delay below
# the pin and 0.15 ps/um of wire, lands nearest the goal. A net takes at most two moved pins.
proc hang {iterm below goal table} {
    global hung
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach entry $table {
        lassign $entry net driver_arrival points
        if {[info exists hung($net)] && $hung($net) >= 2} continue
        set distance ""
        foreach point $points {
            lassign $point x y
            set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
            if {$distance eq "" || $length < $distance} {
                set distance $length
            }
        }
        if {$distance > 40} continue
        set landing [expr {$driver_arrival + $below + 0.15 * $distance}]
        set score [expr {abs($landing - $goal) + 0.1 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $landing]
        }
    }
    if {$best eq ""} {
        error "cts: no tree net within 40 um of [[$iterm getInst] getName]"
    }
    lassign $best score net landing
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr hung($net)
    }
    return [list [$net getName] $landing]
}

set bypassed 0
foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[output_of $inst] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
}
puts "cts: $bypassed delay buffers of the latency balancer bypassed"
estimate_parasitics -placement
sta::worst_slack_cmd max

set direct {}
foreach net [ungated_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_buffer $inst] || [is_gate $inst]} continue
        lappend direct $iterm
    }
}
set target [mean_arrival $direct]
puts [format "cts: mean arrival %.1f ps at SS over %d flops on the ungated tree" $target [llength $direct]]

# late clock gates
set table [tap_table]
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set gated [mean_arrival [sinks_below $clock_pin]]
    if {$gated - $target <= 12} continue
    lassign [hang $clock_pin [expr {$gated - [arrival $clock_pin]}] $target $table] net landing
    puts [format "cts: %s (%.1f ps) on %s, about %.1f ps" [$inst getName] $gated $net $landing]
}

# Tree buffers left without a load go.
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set net [[output_of $inst] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set idle 1
    }
}

# SRAM clock pins. A buffer beside the pin and its 25 fF load take about 42 ps.
estimate_parasitics -placement
set table [tap_table]
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set micron [$block getDbUnitsPerMicron]
set index 0
foreach iterm $macro_clock_pins {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set macro [[$iterm getInst] getBBox]
    if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
        set pin_x [expr {$pin_x - [$buffer_master getWidth] - $micron}]
    } else {
        set pin_x [expr {$pin_x + $micron}]
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set goal [expr {$target + ([[$iterm getMTerm] getName] eq "wclk" ? 25 : 0)}]
    lassign [hang [$buffer findITerm A] 42 $goal $table] parent landing
    puts [format "cts: %s/%s on its own buffer from %s, about %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $parent $landing]
    incr index
}

detailed_placement

# TIMING REPAIR
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again.
read_sdc $::env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_backend_timing "tree built"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Hold only. Setup repair waits for global route: at placement 2,926 moves on the owner's counter
# update gained 6 ps, and after the tree the first 60 moves took 9 minutes for 12 ps, so that
# path goes back to the RTL. Hold is repaired at both corners with 8 ps to spare, which covers
# the 4 to 6 ps that flat timing at the top reads worse. At 15 ps the crossbar inputs took up to
# five hold buffers each, about 40 ps at FF and 175 ps at SS, of their 210 ps setup window.
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
estimate_parasitics -placement

# OUTPUT DRIVERS
# A scan flop has only QN, so an output register reaches its port through an inverter and the
# port buffer, which synthesis and buffer_ports leave at INVx1 and BUFx2. The responses
# (xbar_rsp_out) have 160 ps from the clock to the port and missed by up to 22 ps once the hold
# buffers were placed, since those load the same QN nets on their way to the next scan input.
# Every inverter and small buffer on a failing path to an output is sized up in its own flavour.
set sized 0
foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay max]
    if {$path eq "" || [get_property $path slack] >= 0} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set cell_name [get_property $cell ref_name]
        if {![regsub {^INVx[12]_} $cell_name {INVx3_} bigger] && ![regsub {^BUFx[234]_} $cell_name {BUFx4f_} bigger]} continue
        replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
        incr sized
    }
}
puts "cts: $sized output drivers sized up"

# INPUT DRIVERS
# buffer_ports leaves BUFx2 on every input, and some drive 20 fF of wire to a lane register or a
# clock gate's enable across the owner, where a gate's setup time alone grows to 90 ps.
set sized 0
foreach port [all_inputs] {
    if {[get_name $port] in {clk scan_en}} continue
    set path [find_timing_paths -from $port -path_delay max]
    if {$path eq "" || [get_property $path slack] >= 0} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        if {![string match input* [get_name $cell]]} continue
        set cell_name [get_property $cell ref_name]
        if {[regsub {^BUFx[234]_} $cell_name {BUFx6f_} bigger]} {
            replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
            incr sized
        }
        break
    }
}
puts "cts: $sized input drivers sized up"
estimate_parasitics -placement
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_backend_timing "after repair"

relax_slvt 300
estimate_parasitics -placement

# REPORTS
report_backend_timing "clock tree"
report_vt_share "clock tree"
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports.hold.txt
puts [format "cells %d, utilization %.1f%%" [tcl::mathop::+ {*}[dict values [vt_counts]]] [utilization_pct]]

save_stage
