source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]
load_backend_stage
set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# PARASITICS OF THE ROUTED SLICE
foreach corner [backend_corners] {
    read_spef -corner $corner $::env(SPEF)
}
report_backend_timing "routed"
report_electrical "routed"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports.electrical_routed.txt

# STATE BEFORE THE EDITS
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [footprint_state $inst]
}
set pins_before [net_pin_lists $block]
puts "repair: [dict size $cells_before] cells, [format %.1f [utilization_pct]]% of the core"

# The resizer's edits call back into the global router, which needs its own routes in the
# session. The resizer also destroys the wires of every net on a cell that it touches, so the
# wires are detached while it works and the kept ones attached again after.
remove_fillers
global_route -allow_congestion
set held [detach_wires $block]
global_route -start_incremental

# SLEW AND CAPACITANCE
# The routed nets keep their extracted parasitics, and repair_design sizes a driver before it
# buffers. A new buffer's nets have no parasitics until the next extraction (EST-0027), so the
# stage is judged on the extraction after its route, never on the figures below.
set start [clock seconds]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 5 -verbose
report_electrical "after repair_design"
report_backend_timing "after repair_design"
puts "repair: repair_design [expr {[clock seconds] - $start}] s"

# HOLD
# Hold buffers only. Setup is left to the VT swaps of the ECO, which read the extraction of this
# stage's route: a gate clone that setup repair sized here on estimated nets drove a 400 ps slew
# once routed. The margin covers the loss that flat timing at the top shows for a block.
set start [clock seconds]
repair_timing -hold -hold_margin 6 -setup_margin 0 -skip_gate_cloning -verbose
report_backend_timing "after hold repair"
puts "repair: hold [expr {[clock seconds] - $start}] s"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that the repair left alone is locked, so that only new and resized cells move.
set locked [lock_unchanged_cells $block $cells_before]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
# Every net with a new, moved or resized cell on it, or with other pins than before, is routed
# again. The others get their wires back.
set changed [changed_cells $block $cells_before]
set rerouted [nets_to_reroute $block $changed $pins_before]
lassign [restore_wires $block $held $rerouted] attached dropped
puts "repair: [llength $changed] cells new, moved or resized; [dict size $rerouted] nets to route, $attached wires kept, $dropped dropped"

global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion.rpt
puts "repair: [llength [$block getInsts]] cells, [format %.1f [utilization_pct]]% of the core"
report_vt_share "repair"
save_stage
