source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PARASITICS OF THE ROUTED SLICE
foreach corner [backend_corners] {
    read_spef -corner $corner $::env(SPEF)
}
report_backend_timing "routed"

# SRAM CLOCK BUFFERS ON THE SUPPLY STRAPS
# The tree stage puts each SRAM clock buffer (BUFx12) beside its clock pin, which is at the end of
# a row next to the macro's halo. The core grid's M5 straps stop at the halo, so the nearest via
# from the M1 and M2 rails up to M5 stood 4.6 um away, about 90 ohm of rail, and the two buffers of
# one SRAM share the rail between their rows. In slice-repair-7fe4518 that spot dropped 1.25% of
# VDD against the 1% share. Each SRAM clock buffer whose rails reach a via to M5 only farther than
# a quarter of the strap pitch moves along its row to the nearest strap, into the core. Its clock
# wire to the SRAM pin grows by that distance (a few fF on a x12 buffer), and its two nets lose
# their wires for the round's route. The round's repair then mends any hold that moved.
set reach [expr {int(1.35 * $micron)}]

# The vias from M2 up to M5 of each supply net, by rail height.
proc rail_vias {net_name} {
    set vias [dict create]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
            if {![string match VIA23* $name]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $vias
}
set rail_vias [dict create VDD [rail_vias VDD] VSS [rail_vias VSS]]

# Distance from a cell's middle to the nearest via on each of the two rails at its lower and upper
# edge, the larger of the two, and that via's x. A rail is VDD or VSS by the vias found at its height.
proc supply_reach {inst} {
    global rail_vias
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set worst 0
    set target ""
    foreach y [list [$box yMin] [$box yMax]] {
        set nearest ""
        foreach net_name {VDD VSS} {
            if {![dict exists $rail_vias $net_name $y]} continue
            foreach via_x [dict get $rail_vias $net_name $y] {
                if {$nearest eq "" || abs($via_x - $x) < abs($nearest - $x)} {
                    set nearest $via_x
                }
            }
        }
        if {$nearest eq ""} {
            return [list inf ""]
        }
        if {abs($nearest - $x) >= $worst} {
            set worst [expr {abs($nearest - $x)}]
            set target $nearest
        }
    }
    return [list $worst $target]
}

set moved {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    lassign [supply_reach $inst] distance target
    if {$distance eq "inf"} {
        error "supply: [$inst getName] has no via to M5 on one of its rails"
    }
    set box [$inst getBBox]
    puts [format "supply: %s at %.3f %.3f, nearest strap via %.2f um away" [$inst getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [expr {double($distance) / $micron}]]
    if {$distance <= $reach} continue
    $inst setLocation [expr {$target - [[$inst getMaster] getWidth] / 2}] [$box yMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lappend moved $inst
}
puts "supply: [llength $moved] SRAM clock buffers moved to a strap"

# Only the moved buffers are legalised; every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each moved buffer must end within reach of a via on both rails.
set far 0
foreach inst $moved {
    lassign [supply_reach $inst] distance target
    set box [$inst getBBox]
    puts [format "supply: %s placed at %.3f %.3f, nearest strap via %.2f um away" [$inst getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [expr {double($distance) / $micron}]]
    if {$distance eq "inf" || $distance > 2 * $reach} {
        incr far
    }
}
if {$far} {
    error "supply: $far moved buffers were legalised away from the straps"
}
save_stage
