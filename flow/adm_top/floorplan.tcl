source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

read_lefs
read_libraries
read_verilog $::env(INPUT)
link_design adm_top
read_sdc $::env(SDC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# OUTLINE
# Two rows of four slices on a central spine, with routing channels between slices and a strip for
# the port buffers between each slice and the die edge. Sizes follow the slice abstract.
set slice [[ord::get_db] findMaster adm_slice]
set slice_width [expr {double([$slice getWidth]) / $micron}]
set slice_height [expr {double([$slice getHeight]) / $micron}]
set strip 10.0
set channel 10.0
set spine 70.0
set margin 1.08

proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Slice origins stay on multiples of 0.432 um in x (sites and M5 tracks), so every slice pin is on a
# top track. The die height is kept to whole 2.16 um steps for the same reason in y.
set pitch_x 0.432
set step_y 2.16
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap_up [expr {$strip + $column * ($slice_width + $channel)}] $pitch_x]
}
set die_width [snap_up [expr {[lindex $column_x 3] + $slice_width + $strip}] $pitch_x]
set south_y [snap_up $strip $step_y]
set north_y [snap_up [expr {$south_y + $slice_height + $spine}] $step_y]
set die_height [snap_up [expr {$north_y + $slice_height + $strip}] $step_y]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.2f x %.2f um, spine %.2f um, channels %.2f um" $die_width $die_height \
    $slice_width $slice_height [expr {$north_y - $south_y - $slice_height}] \
    [expr {[lindex $column_x 1] - [lindex $column_x 0] - $slice_width}]]

# SLICES
# North row as drawn, south row mirrored about x, so both spine edges face the spine. A mirrored
# slice has its side pins (M4) on the top's tracks only when its top edge lies at twice the track
# offset, modulo the pitch, so the south row moves up by that remainder, a few nanometres.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
set south_top [expr {round($south_y * $micron) + [$slice getHeight]}]
set south_shift [expr {((2 * $track_origin - $south_top) % $track_pitch + $track_pitch) % $track_pitch}]
set south_y [expr {$south_y + double($south_shift) / $micron}]
puts "slice placement"
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_slice_$index]
    if {$inst eq "NULL"} {
        error "no instance u_slice_$index"
    }
    set x [lindex $column_x [expr {$index % 4}]]
    if {$index < 4} {
        set y $north_y
        set orientation R0
    } else {
        set y $south_y
        set orientation MX
    }
    place_macro -macro_name u_slice_$index -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  u_slice_%d %9.3f %9.3f %s" $index $x $y $orientation]
}

# PINS
# Pipeline ports stand straight above or below the slice pin that they feed, on the die edge that
# the slice's pipeline edge faces.
set pipeline [concat [bits enq_valid 8] [bits enq_data 256] [bits rel_valid 8] [bits rel_data 256] \
    [bits dec_valid 8] [bits dec_data 128] [bits dec_ready 8]]
foreach name $pipeline {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[string match u_slice_* [[$iterm getInst] getName]]} {
            set target $iterm
        }
    }
    # The reserved decision bits are driven from the top as constants; they keep the place of the
    # slice pin that they stand for.
    if {$target eq "" && [regexp {^dec_data\[(\d+)\]$} $name -> bit]} {
        set target [[$block findInst u_slice_[expr {$bit / 16}]] findITerm "dec_data\[[expr {$bit % 16}]\]"]
    }
    if {$target eq "" || $target eq "NULL"} {
        error "port $name reaches no slice pin"
    }
    set box [$target getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set along [expr {0.012 + 0.048 * round(($center - 0.012) / 0.048)}]
    if {[[$target getInst] getOrient] eq "R0"} {
        put_pin $name M5 north $along $die_height
    } else {
        put_pin $name M5 south $along $die_height
    }
}

# Clock and core reset at the middle of the north edge, in the centre channel.
set middle [expr {$die_width / 2}]
put_pin clk M5 north [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] $die_height
put_pin rst_n M5 north [expr {0.012 + 0.048 * round(($middle - 1.0 - 0.012) / 0.048)}] $die_height

# Management channel and scan at the west end of the spine, management in the middle.
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set management [concat mgmt_clk mgmt_rst_n mgmt_in_valid [bits mgmt_in_data 32] mgmt_in_last mgmt_in_ready \
    mgmt_out_valid [bits mgmt_out_data 32] mgmt_out_last mgmt_out_ready]
spread_pins $management M4 west [expr {$spine_middle - 10.0}] [expr {$spine_middle + 10.0}] $die_height
spread_pins [concat scan_en [bits scan_in 9]] M4 west [expr {$spine_middle + 12.0}] [expr {$spine_middle + 15.0}] $die_height
spread_pins [bits scan_out 9] M4 west [expr {$spine_middle - 15.0}] [expr {$spine_middle - 12.0}] $die_height

check_pins_placed $block

save_stage
