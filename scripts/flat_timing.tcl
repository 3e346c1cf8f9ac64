# Usage: MODE=func CORNER=slow TOP_NETLIST=... TOP_SPEF=... SLICE_NETLIST=... SLICE_SPEF=... OUT=dir sta -exit scripts/flat_timing.tcl
# FLAT_SLACK=report prints setup and hold without judging them, for the tree stage's placement
# estimate (make top-flat-estimate), whose slack the routed repair has yet to close.
# FLAT_DAMAGE names bad inputs for the check's own tests.

foreach name {MODE CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: set $name"
        exit 2
    }
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
    if {![file readable $::env($name)]} {
        puts "flat_timing: $name $::env($name) is missing"
        exit 2
    }
}
set slack_rule [expr {[info exists ::env(FLAT_SLACK)] && $::env(FLAT_SLACK) ne "" ? $::env(FLAT_SLACK) : "judge"}]
if {$slack_rule ni {judge report}} {
    puts "flat_timing: FLAT_SLACK is judge or report, not $slack_rule"
    exit 2
}
set started [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform [file join $::env(FLOW_HOME) platforms asap7]

# LIBRARIES
set tag [dict get {slow SS fast FF} $corner]
set dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}

# The SRAMs have one typical view, used at both corners with the SDC's 10% derate.
set channel [open $kit/macros.mk]
set macro_text [read $channel]
close $channel
foreach macro {fakeregfile_64x64 fakeram_256x64} {
    if {![regexp -line "^KIT_LIB\\.$macro := (\\S+)\$" $macro_text -> lib]} {
        puts "flat_timing: $macro is not in $kit/macros.mk"
        exit 2
    }
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design adm_top

set slices [lsort [get_cells u_slice_*]]
if {[llength $slices] != 8} {
    puts "flat_timing: [llength $slices] slice instances, expected 8"
    exit 1
}
set macros [concat [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"] \
    [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]]
if {[llength $macros] != 80} {
    puts "flat_timing: the linked design does not hold 80 SRAM macros"
    exit 1
}

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF a level serves both corners.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
report_parasitic_annotation > $out/annotation.txt

# CONSTRAINTS
# The clocks are propagated through both levels' trees, and the port budgets count from the mean
# arrival over every register of the chip.
set ::clock_tree_built 1
read_sdc constraints/adm_top.$mode.sdc
set_propagated_clock [all_clocks]

# BAD INPUTS
# For the check's own tests, FLAT_DAMAGE lists one or more of: late_slice, one slice's clock tree
# three times as slow (insertion and skew); late_data, every data cell and wire three times as slow
# at its latest (setup); early_data, no data delay at the earliest, from clock pin to endpoint
# (hold); no_paths, every path false (neither setup nor hold has a path to judge).
set damage [expr {[info exists ::env(FLAT_DAMAGE)] ? $::env(FLAT_DAMAGE) : ""}]
foreach name $damage {
    if {$name ni {late_slice late_data early_data no_paths}} {
        puts "flat_timing: unknown FLAT_DAMAGE $name"
        exit 2
    }
}
if {"late_slice" in $damage} {
    set_timing_derate -late -clock -cell_delay 3.0 [get_cells u_slice_3/*]
}
if {"late_data" in $damage} {
    set_timing_derate -late -data -cell_delay 3.0
    set_timing_derate -late -data -net_delay 3.0
}
if {"early_data" in $damage} {
    set_timing_derate -early -data -cell_delay 0.0
    set_timing_derate -early -data -net_delay 0.0
}
if {"no_paths" in $damage} {
    set_false_path -from [all_inputs]
    set_false_path -from [all_clocks]
}

# The functional SDC leaves setup on the scan chain links to shift mode at the slices' scan_in pins,
# which are leaf pins of a slice view but hierarchical ones here, where only -through matches them.
if {$mode eq "func"} {
    set_false_path -setup -through [get_pins {u_slice_*/scan_in[*]}]
}

# REPORTS
puts "flat_timing: linked and annotated after [expr {[clock seconds] - $started}] s"
report_checks -path_delay max -group_path_count 50 -fields {slew cap input_pins fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 50 -fields {slew cap input_pins fanout} -digits 1 > $out/hold.txt
report_clock_skew -setup -digits 1 > $out/skew.txt
report_clock_skew -hold -digits 1 >> $out/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# CLOCK ARRIVAL
# Latest and earliest rise at every register clock pin, top and slices apart.
foreach clock [all_clocks] {
    set groups {top {} slices {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set level [expr {[string match u_slice_* [get_full_name $pin]] ? "slices" : "top"}]
        dict lappend groups $level $pin
    }
    dict for {level pins} $groups {
        if {![llength $pins]} continue
        set late {}
        set early {}
        foreach pin $pins {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        puts [format "FLAT %s %s clock %s %s: %d pins, late %.1f to %.1f ps, early %.1f to %.1f ps" $mode $corner \
            [get_name $clock] $level [llength $pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
}

# CHIP INSERTION AND SKEW
# Every register and SRAM clock pin of the chip, with the SDC's derates: the latest arrival must stay
# within 595 ps and the spread of latest arrivals within 100 ps, at each corner. A clock of the chip
# that the SDC leaves out, or that reaches no sink with an arrival, is a miss.
set misses 0
foreach name {clk mgmt_clk} {
    if {[get_clocks -quiet $name] eq ""} {
        puts [format "FLAT MISS %s %s clock %s: not defined" $mode $corner $name]
        incr misses
    }
}
foreach clock [all_clocks] {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    if {[get_name $clock] eq "clk"} {
        foreach macro $macros {
            foreach name {clk rclk wclk} {
                foreach pin [get_pins -quiet [get_full_name $macro]/$name] {
                    dict set sinks [get_full_name $pin] $pin
                }
            }
        }
    }
    if {![dict size $sinks]} {
        puts [format "FLAT MISS %s %s clock %s: no register or SRAM clock pin" $mode $corner [get_name $clock]]
        incr misses
        continue
    }
    # In shift mode the timer passes no edge through a clock gate whose test enable is held high, so
    # the registers behind it have no arrival. They are counted and left out.
    set latest {}
    set unclocked 0
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            incr unclocked
            continue
        }
        lappend latest [list $arrival $name]
    }
    if {$unclocked} {
        puts [format "FLAT %s %s chip clock %s: %d sinks have no arrival" $mode $corner [get_name $clock] $unclocked]
    }
    if {![llength $latest]} {
        puts [format "FLAT MISS %s %s clock %s: no sink has an arrival" $mode $corner [get_name $clock]]
        incr misses
        continue
    }
    set latest [lsort -real -index 0 $latest]
    lassign [lindex $latest 0] first first_pin
    lassign [lindex $latest end] last last_pin
    set skew [expr {$last - $first}]
    puts [format "FLAT %s %s chip clock %s: %d sinks, insertion %.1f ps at %s, skew %.1f ps (earliest %s)" $mode $corner \
        [get_name $clock] [dict size $sinks] $last $last_pin $skew $first_pin]
    if {$last > 595.0} {
        puts [format "FLAT MISS %s %s clock %s: insertion %.1f ps over 595 ps" $mode $corner [get_name $clock] $last]
        incr misses
    }
    if {$skew > 100.0} {
        puts [format "FLAT MISS %s %s clock %s: skew %.1f ps over 100 ps" $mode $corner [get_name $clock] $skew]
        incr misses
    }
}

# SETUP AND HOLD
# Each mode is judged on what its own SDC constrains: setup and hold at the core and management
# periods in func, and at the 10 ns shift period in shift. A path that the SDC cuts (its false
# paths: the chain links' setup in func, hold from the resets and between the two clocks) or leaves
# unconstrained, and a register with no clock arrival (behind a clock gate whose test enable shift
# holds high), has no slack and is not judged here. A negative worst slack is a miss, and so is a
# check that finds no constrained path, or whose worst path does not carry the worst slack.
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends] || ![string is double -strict $worst] || abs($worst) > 1e20} {
        puts [format "FLAT MISS %s %s %s: no constrained path" $mode $corner $check]
        incr misses
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {![string is double -strict $slack] || abs($slack - $worst) > 0.05} {
        puts [format "FLAT MISS %s %s %s: WNS %.1f ps, but the worst path found, at %s, has %s ps" $mode $corner \
            $check $worst $endpoint $slack]
        incr misses
        continue
    }
    puts [format "FLAT %s %s %s worst path: %.1f ps at %s from %s" $mode $corner $check $slack $endpoint $startpoint]
    if {$worst < 0.0 && $slack_rule eq "judge"} {
        puts [format "FLAT MISS %s %s %s: WNS %.1f ps at %s from %s" $mode $corner $check $worst $endpoint $startpoint]
        incr misses
    }
}

if {$slack_rule eq "report"} {
    puts "FLAT $mode $corner setup and hold reported, not judged (FLAT_SLACK=report)"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "FLAT %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts "flat_timing: done after [expr {[clock seconds] - $started}] s"

if {$misses} {
    puts "flat_timing: $misses misses"
    exit 1
}
