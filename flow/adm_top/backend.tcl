source [file join [file dirname [info script]] common.tcl]

# CORNERS
# From the clock tree on, repair sees SS (0.63 V, 100 C) for setup and both SS and FF (0.77 V, 25 C)
# for hold. The slice comes in by its timing view at each corner.
proc read_corner_libraries {} {
    global platform vt_tags
    set dir $platform/lib/NLDM
    source $platform/liberty_suppressions.tcl
    # A few RVT XOR and half-adder arcs differ between the SS and FF views; the timer warns for each.
    suppress_message STA 1111
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt_tag $vt_tags {
            set vt ${vt_tag}VT
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
            }
            read_liberty -corner $corner [glob $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
        }
    }
    read_liberty -corner slow $::env(SLICE_LIB_SLOW)
    read_liberty -corner fast $::env(SLICE_LIB_FAST)
}

# M8 and M9 carry no signal, but the grid analysis stops without a resistance for them (PSM-0021).
# The values are the extraction rules'.
proc set_backend_parasitic_model {} {
    set_parasitic_model
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Before the tree the SDC sees ideal clocks. Once it is built, the port budgets must count from the
# registers' mean arrival, so the SDC is read with the tree flag set.
proc load_backend_stage {{tree_built 1}} {
    read_corner_libraries
    read_db $::env(INPUT)
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC)
    free_scan_enable
    set_backend_parasitic_model
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_backend_stage {} {
    global_connect
    write_db $::env(OUTPUT)
}

# Clock arrival at the top's registers and at the slices' clock pins: latest rise at the slow corner,
# earliest at the fast one. A slice's own insertion lies in its view and is not in these figures.
proc report_clock_arrival {title} {
    puts "CLOCK $title"
    set slices [get_pins -quiet u_slice_*/clk]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set registers {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match u_slice_* [get_full_name $pin]]} {
                lappend registers $pin
            }
        }
        set groups [list registers $registers]
        if {$name eq "clk"} {
            lappend groups slice_pins $slices
        }
        foreach {label pins} $groups {
            foreach {side property} {late arrival_max_rise early arrival_min_rise} {
                set times {}
                foreach pin $pins {
                    set arrival [get_property $pin $property]
                    if {$arrival ne "" && abs($arrival) < 1e6} {
                        lappend times $arrival
                    }
                }
                if {![llength $times]} continue
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts [format "  %-9s %-10s %-5s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $name $label $side \
                    [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            }
        }
    }
}

proc report_backend_timing {title} {
    puts "TIMING $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# Standard cells by threshold flavour; slices, taps and fill are left out.
proc report_cell_summary {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set counts {}
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} continue
        if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
        dict incr counts $vt
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    dict for {vt count} $counts {
        puts [format "cells %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
    }
    puts [format "cells %d, cell area %.1f um2" $cells $area]
}

# Failing endpoints by kind: slice pin bus, output port bus or the register's module, with count and
# worst slack, so that budget misses stand apart from logic that repair can reach.
proc report_endpoint_groups {path_delay file} {
    report_checks -path_delay $path_delay -format end -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -digits 1 > $file
    set channel [open $file]
    set groups {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin cell slack]} continue
        regsub -all {\[\d+\]} $pin {} name
        if {[string match u_slice_* $name]} {
            set kind "slice [regsub {^u_slice_\d+/} $name {}]"
        } elseif {$cell eq "output"} {
            set kind "port $name"
        } else {
            set kind "register [lindex [split $name /] 0]"
        }
        dict incr counts $kind
        if {![dict exists $groups $kind] || $slack < [dict get $groups $kind]} {
            dict set groups $kind $slack
        }
    }
    close $channel
    puts "FAILING $path_delay endpoints"
    foreach {kind slack} [lsort -stride 2 -index 1 -real $groups] {
        puts [format "  %-40s %6d  worst %8.1f ps" $kind [dict get $counts $kind] $slack]
    }
}
