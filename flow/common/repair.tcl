proc report_electrical {title} {
    puts [format "ELECTRICAL %s: %d slew, %d capacitance violations" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# STATE BEFORE THE EDITS
# A VT twin shares footprint and pins with its cell, so a swap alone keeps the wires.
proc footprint_state {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc net_pin_lists {block} {
    set pin_lists [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pin_lists [$net getName] [net_pins $net]
        }
    }
    return $pin_lists
}

# The resizer destroys the wires of every net on a cell that it touches, so the wires are detached
# while it works. Returns them by net name.
proc detach_wires {block} {
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set held [$net getName] $wire
        }
    }
    return $held
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that the repair left alone is locked for the placer; returns the locked cells.
proc lock_unchanged_cells {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[footprint_state $inst] eq [dict get $cells_before $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc changed_cells {block cells_before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [footprint_state $inst] eq [dict get $cells_before $name]} continue
        lappend changed $inst
    }
    return $changed
}

# WIRES TO ROUTE AGAIN
# Every net with a new, moved or resized cell on it, or with other pins than before.
proc nets_to_reroute {block changed pins_before} {
    set rerouted [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set rerouted $name 1
        }
    }
    return $rerouted
}

# The other nets get their held wires back; returns the counts of wires attached and dropped.
proc restore_wires {block held rerouted} {
    set attached 0
    set dropped 0
    dict for {name wire} $held {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $rerouted $name]} {
            odb::dbWire_destroy $wire
            incr dropped
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        incr attached
    }
    return [list $attached $dropped]
}
