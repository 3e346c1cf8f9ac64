# TAPS
# Rows stop 2.16 um short of every macro or slice; taps stand every 25 um, well inside the 30 um rule.
proc place_tapcells {} {
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_L \
        -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x 2.16 \
        -halo_width_y 2.16
}

# PINS
# M5 tracks (x = 0.012 + 0.048 k) on the north and south edges, M4 tracks on the west edge. A
# position along an edge and the die top are in um.
proc bits {name width {from 0}} {
    set names {}
    for {set i $from} {$i < $from + $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

proc put_pin {name layer edge along die_top} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] eq "NULL"} {
        error "no port $name"
    }
    switch $edge {
        north {
            set location [list $along [expr {$die_top - 0.1}]]
            set size {0.024 0.2}
        }
        south {
            set location [list $along 0.1]
            set size {0.024 0.2}
        }
        west {
            set location [list 0.1 $along]
            set size {0.2 0.024}
        }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Pins in bus order, spread evenly over their span, neighbours at least two tracks apart.
proc spread_pins {names layer edge from to die_top} {
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    if {$pitch < 0.096} {
        error "$count pins do not fit between $from and $to um"
    }
    set last -2
    set index 0
    foreach name $names {
        set track [expr {max($last + 2, int(round(($from + ($index + 0.5) * $pitch - 0.012) / 0.048)))}]
        put_pin $name $layer $edge [expr {0.012 + 0.048 * $track}] $die_top
        set last $track
        incr index
    }
}

proc check_pins_placed {block} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no place"
        }
    }
}
