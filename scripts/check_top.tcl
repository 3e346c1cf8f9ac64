# Usage: DATABASE=build/adm_top/route/5_2_route.odb SLICE_DB=build/adm_slice/place/3_place.odb openroad -exit -no_init scripts/check_top.tcl

foreach name {DATABASE SLICE_DB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_top: set $name to a readable database"
        exit 2
    }
}
read_db $::env(DATABASE)
source [file join [file dirname [info script]] check_common.tcl]

# SLICES
# Eight copies in two rows of four, the north row as drawn and the south row mirrored.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "adm_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    miss "[llength $slices] adm_slice instances, expected 8"
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set rows {north {} south {}}
set placed_slices 0
foreach inst $slices {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        miss "slice $name is not placed ([$inst getPlacementStatus])"
        continue
    }
    incr placed_slices
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set row north
        set orient R0
    } else {
        set row south
        set orient MX
    }
    if {[$inst getOrient] ne $orient} {
        miss "slice $name in the $row row is [$inst getOrient], not $orient"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss "slice $name lies outside the die"
    }
    dict lappend rows $row [list [$box xMin] $inst]
}

# CHANNELS
# Plain routing between neighbours in a row, at most 12 um wide.
set widest 0.0
dict for {row members} $rows {
    set members [lsort -integer -index 0 $members]
    if {[llength $members] != 4} {
        miss "[llength $members] slices in the $row row, expected 4"
    }
    for {set i 1} {$i < [llength $members]} {incr i} {
        set left [lindex $members [expr {$i - 1}] 1]
        set right [lindex $members $i 1]
        set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        set widest [expr {max($widest, $width)}]
        if {$width > 12.0} {
            miss [format "channel between %s and %s is %.2f um wide" [$left getName] [$right getName] $width]
        } elseif {$width < 0} {
            miss "slices [$left getName] and [$right getName] overlap"
        }
    }
}
puts [format "widest channel %.2f um" $widest]

# MACROS
# Each slice copy carries the SRAMs of the slice database, which must match the outline used here.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_DB)
set slice_block [[$slice_db getChip] getBlock]
set slice_die [$slice_block getDieArea]
set master [[ord::get_db] findMaster adm_slice]
if {[$master getWidth] != [$slice_die dx] || [$master getHeight] != [$slice_die dy]} {
    miss [format "slice abstract is %.2f x %.2f um, the slice database %.2f x %.2f um" [um [$master getWidth]] \
        [um [$master getHeight]] [um [$slice_die dx]] [um [$slice_die dy]]]
}
set expected {fakeregfile_64x64 8 fakeram_256x64 2}
set found {}
foreach inst [$slice_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $expected $name]} {
        miss "slice macro [$inst getName] is a $name"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        miss "slice macro [$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$slice_die xMin] || [$box yMin] < [$slice_die yMin] || [$box xMax] > [$slice_die xMax] || [$box yMax] > [$slice_die yMax]} {
        miss "slice macro [$inst getName] lies outside the slice"
        continue
    }
    dict incr found $name
}
set macros 0
dict for {name count} $expected {
    set placed [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$placed != $count} {
        miss "$placed placed $name in the slice, expected $count"
    }
    incr macros [expr {$placed * $placed_slices}]
}
puts "$macros SRAM macros placed over $placed_slices slices"
if {$macros != 80} {
    miss "$macros SRAM macros in the chip, expected 80"
}

# LAYERS
# Signal and clock wiring and the ports stay on M1 to M7; M8 and M9 hold supply wiring alone.
set top_signal 7
set signal_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {$supply} {
            miss "supply net [$net getName] has routed signal wiring"
        }
        incr signal_wires
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            switch $opcode \
                $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
                $::odb::dbWireDecoder_VWIRE - $::odb::dbWireDecoder_RECT {
                    set layer [[$decoder getLayer] getRoutingLevel]
                } $::odb::dbWireDecoder_TECH_VIA {
                    set layer [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
                } $::odb::dbWireDecoder_VIA {
                    set layer [[[$decoder getVia] getTopLayer] getRoutingLevel]
                } default {
                    continue
                }
            if {$layer > $top_signal} {
                miss "net [$net getName] is routed on routing level $layer"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set layer [expr {$via eq "NULL" ? [[[$box getTechVia] getTopLayer] getRoutingLevel] : [[$via getTopLayer] getRoutingLevel]}]
            } else {
                set layer [[$box getTechLayer] getRoutingLevel]
            }
            if {!$supply && $layer > $top_signal} {
                miss "signal net [$net getName] has special wiring on routing level $layer"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                miss "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
puts "$signal_wires routed signal nets checked"

# THRESHOLD FLAVOURS
# SLVT on at most a quarter of the top's standard cells; taps, fill and decap are left out.
set counts {}
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(\w+)$} $name -> vt]} continue
    dict incr counts $vt
    incr cells
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "%d standard cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > 25.0} {
    miss [format "SLVT on %.1f%% of the top's cells, over 25%%" $share]
}

if {$misses} {
    puts "check_top: $misses misses"
    exit 1
}
puts "check_top: clean"
