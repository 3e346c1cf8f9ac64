source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]
load_stage
place_tapcells
save_stage
