source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports [file rootname $::env(OUTPUT)]

# PARASITICS OF THE ROUTED SLICE
foreach corner [backend_corners] {
    read_spef -corner $corner $::env(SPEF)
}
report_backend_timing "routed"

# USEFUL SKEW
# A setup miss that the ECO's swaps leave starts where no swap helps (an SRAM's read data, an
# input port) or runs through SLVT cells only. Its capturing flop can take its clock one buffer
# later, when every path that the flop launches keeps the buffer's delay and a margin, and its data
# input keeps as much hold. The buffer (BUFx2, RVT) goes on the flop's clock pin beside it. The
# leaf net loses its wire, since one of its pins left it, and the two nets are routed by the hold
# round's route, whose repair mends any hold that the later clock breaks.
set skew_delay 25.0
set skew_margin 10.0
# Every path end is read before any slack query, which invalidates them.
set ends [lmap end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    list [get_property $end endpoint] [get_property $end slack]
}]
set flops {}
foreach end $ends {
    lassign $end pin slack
    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
    set name [get_full_name $inst]
    if {![string match SDFH* [get_property $inst ref_name]] || ![string match */D [get_full_name $pin]]} continue
    set launched [get_property [get_pins $name/QN] slack_max]
    set hold [get_property $pin slack_min]
    set fits [expr {-$slack < $skew_delay - 3.0 && $launched > $skew_delay + $skew_margin && $hold > $skew_delay}]
    puts [format "skew: %s %s: setup %.1f ps, launched paths %.1f ps, hold at D %.1f ps" \
        [expr {$fits ? "for" : "not for"}] $name $slack $launched $hold]
    if {$fits} {
        lappend flops $inst
    }
}
puts "skew: [llength $ends] setup misses, [llength $flops] flops to take their clock one buffer later"

# Names start from the stage's file, so that each round's buffers differ.
set tag skew_[regsub -all {[^A-Za-z0-9]} [file tail $reports] _]
set index 0
foreach found $flops {
    set name [get_full_name $found]
    set inst [sta::sta_to_db_inst $found]
    set leaf [[$inst findITerm CLK] getNet]
    if {[$leaf getWire] ne "NULL"} {
        odb::dbWire_destroy [$leaf getWire]
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name ${tag}_$index -net_name ${tag}_${index}_net
    incr index
}

# Only the new buffers move into place.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${tag}_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "skew: $index flops clocked one buffer later"
save_stage
