# Usage: DATABASE=... DAMAGE=channel|layer|wire|slvt|macros DAMAGED=out.odb openroad -exit -no_init scripts/damage_top.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

switch $::env(DAMAGE) {
    channel {
        # The east column of the north row moves 5 um further out.
        set inst [$block findInst u_slice_3]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 5 * $micron}] $y
        $inst setPlacementStatus FIRM
    }
    layer {
        # A signal net gets a strap on M8.
        set net [[$block findBTerm rst_n] getNet]
        set layer [[$db getTech] findLayer M8]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $layer 10000 20000 30000 20080 STRIPE
    }
    wire {
        # A routed signal net is drawn again as one path on M8.
        set net [[$block findBTerm rst_n] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [[$db getTech] findLayer M8] ROUTED
        $encoder addPoint 10000 20000
        $encoder addPoint 30000 20000
        $encoder end
    }
    slvt {
        # Every LVT cell but the taps becomes its SLVT twin.
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {_ASAP7_75t_L$} $name] && ![string match TAPCELL* $name]} {
                set twin [$db findMaster [regsub {_L$} $name _SL]]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                }
            }
        }
    }
    macros {
        # One slice copy is left unplaced.
        [$block findInst u_slice_5] setPlacementStatus UNPLACED
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}
write_db $::env(DAMAGED)
