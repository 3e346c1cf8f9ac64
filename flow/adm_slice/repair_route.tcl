source [file join [file dirname [info script]] backend.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# WIRES TO ROUTE
# Every signal and clock wire is destroyed and the whole slice is routed again from the guides
# that the repair session wrote. Routing only the changed nets around the kept wires stopped
# with DRT-1231 on untouched flop pins (runs/slice-repair-routed.rst).
set destroyed 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getGuides]]} {
        incr guided
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "repair route: $destroyed wires destroyed, $guided nets with guides"

# DETAILED ROUTE
set start [clock seconds]
detailed_route \
    -output_drc $reports.drc.rpt -output_maze $reports.maze.log \
    -drc_report_iter_step 5 -verbose 1
puts "repair route: detailed route [expr {[clock seconds] - $start}] s"

# ANTENNAS
if {[repair_antennas]} {
    detailed_route \
        -output_drc $reports.drc.rpt -output_maze $reports.maze.log -verbose 1
}
check_antennas -report_file $reports.antennas.txt

# REPORTS
set markers 0
if {[file exists $reports.drc.rpt]} {
    set channel [open $reports.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "repair route: $markers violations left by the router"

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
report_vt_share "repair route"
save_stage
