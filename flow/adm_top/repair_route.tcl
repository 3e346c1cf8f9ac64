source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# WIRES TO ROUTE
# The repair stage left the changed nets without a wire and kept every other wire. An earlier
# attempt of this route may have stopped with DRT-1231 on pins that the repair never touched
# (stops file, one pin a line), and their nets lose their wires too, so that the router builds
# their access again.
set stops {}
if {[info exists ::env(STOPS)] && [file exists $::env(STOPS)]} {
    set channel [open $::env(STOPS)]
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
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "repair route: $destroyed wires destroyed at stop pins, $unrouted nets to route"

# DETAILED ROUTE
# The options of the first detailed route. A round that changed nothing leaves no net to route,
# and the router, whose first two passes cross the whole die in any case, is not started.
if {$unrouted} {
    set start [clock seconds]
    detailed_route -output_drc $reports.drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
    puts "repair route: detailed route [expr {[clock seconds] - $start}] s"
} else {
    file delete $reports.drc.rpt
    puts "repair route: nothing to route"
}
check_antennas -report_file $reports.antenna.rpt

# REPORTS
set markers 0
if {[file exists $reports.drc.rpt]} {
    set channel [open $reports.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "repair route: $markers violations left by the router"
if {$markers} {
    error "repair route: $markers violations left"
}

# Every connected net must have a wire.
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
report_cell_summary
save_backend_stage
