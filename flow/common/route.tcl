# STOP PINS
# The nets of the pins in the stops file (one pin a line) lose their wires; returns how many did.
proc open_stop_nets {block stops_file} {
    set stops {}
    if {[file exists $stops_file]} {
        set channel [open $stops_file]
        set stops [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
        close $channel
    }
    set destroyed 0
    foreach pin $stops {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "repair route: no pin $pin"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

proc unrouted_nets {block} {
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    return $unrouted
}

# REPORTS
proc drc_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set channel [open $report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    return $markers
}

# Every connected net must have a wire.
proc check_wires {block} {
    set open 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            puts "repair route: [$net getName] has no wire"
            incr open
        }
    }
    if {$open} {
        error "repair route: $open nets have no wire"
    }
}
