source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# DETAILED ROUTE OF THE REPAIRED NETS
# The router can stop with DRT-1231 on a pin without an access point, also on a net that the
# repair did not touch. The wires of those pins' nets are destroyed and the route is run again.
proc route_repaired {log} {
    detailed_route \
        -output_drc $log.drc.rpt -output_maze $log.maze.log \
        -drc_report_iter_step 5 -verbose 1
}

for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    set failed [catch {tee -file $reports.drt_$attempt.log {route_repaired $reports}} message]
    puts "repair route: attempt $attempt, [expr {[clock seconds] - $start}] s"
    if {!$failed} break

    set channel [open $reports.drt_$attempt.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 3 || [llength $pins] == 0} {
        error "repair route: $message"
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "repair route: wire of [[$iterm getNet] getName] destroyed for $pin"
    }
}

# REPORTS
set markers 0
if {[file exists $reports.drc.rpt]} {
    set channel [open $reports.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "repair route: $markers violations left by the router"

# Every connected net must keep its wire.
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
save_stage
