source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED SLICE
foreach corner [backend_corners] {
    read_spef -corner $corner $::env(SPEF)
}
report_backend_timing "routed"

# LAUNCHING REGISTERS
# The misses left after the skew rounds start at x1 flops that drive long wires: crossbar output
# registers placed tens of microns from their port buffers, and free-count registers that fan out
# across the owner. No swap or skew helps there, so the launching register of each miss gets the x4
# flop of its Vt, and the hold round's repair and route follow as in the skew rounds.
set ends [lmap end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack]
}]
set resized 0
set done {}
foreach end $ends {
    lassign $end pin start slack
    if {[catch {get_cells -of_objects $start} flop] || $flop eq "" || [sta::sta_to_db_inst $flop] in $done} {
        continue
    }
    set master [get_property $flop ref_name]
    if {![regexp {^SDFHx[123]_ASAP7_75t_(\w+)$} $master -> vt]} {
        puts [format "launch: %s from %s (%s): setup %.1f ps, no larger flop" [get_full_name $pin] [get_full_name $flop] $master $slack]
        continue
    }
    set inst [sta::sta_to_db_inst $flop]
    $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "launch: %s from %s: setup %.1f ps, %s to SDFHx4_ASAP7_75t_%s" [get_full_name $pin] [get_full_name $flop] $slack $master $vt]
    lappend done $inst
    incr resized
}
puts "launch: [llength $ends] setup misses, $resized launching registers resized"

# Only the resized flops move into place. Their nets lost their wires above, for the round's route.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match SDFHx4* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
save_stage
