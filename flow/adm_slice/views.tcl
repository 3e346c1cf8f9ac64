source [file join [file dirname [info script]] backend.tcl]

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output,
# which hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views are written one corner a session, not for $corner"
}
dict set corner_tags typical TT

# The timing model counts the clock port's driving cell into every arc, so the views are written
# from the SDC without set_driving_cell.
set views_sdc [file rootname $::env(OUTPUT)].sdc
set source [open $::env(SDC)]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $target $line
    }
}
close $source
close $target
set ::env(SDC) $views_sdc

read_corner_libraries $corner
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name adm_slice_$corner -cell_name adm_slice $::env(OUTPUT)

if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
