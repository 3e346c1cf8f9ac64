source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

read_lefs
read_libraries
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# AREA
# Scan flops are swapped in after the floorplan, so their larger area counts from the start.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$scan getWidth]) * [$scan getHeight] / $micron / $micron}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
if {[info exists ::env(CELL_AREA_ESTIMATE)] && $::env(CELL_AREA_ESTIMATE) ne ""} {
    set cell_area $::env(CELL_AREA_ESTIMATE)
    puts "cell area estimate $cell_area um2 used in its place"
}

# OUTLINE
# The outline is fixed at 220.32 x 110.16 um, a target since RTL freeze. The cell area only reports
# the utilization that the netlist needs at 52% of the core.
set utilization 0.52
set margin 1.08
set die_width 220.32
set die_height 110.16
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.2f x %.2f um, core %.1f um2 for %.1f um2 needed" $die_width $die_height \
    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] $core_needed]

# MACROS
# Ingress side in three columns at the west edge, egress banks in two columns at the east edge.
# Pins of every kit macro are on its west edge, so west macros are mirrored (MY) to face the logic.
set channel 10.8
set gap 2.16
set owner_pattern {*u_owner*}
set ingress_table_pattern {*u_ingress_table*}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# Macro pins sit 0.108 um above a multiple of 0.048 um in the macro, so a macro whose origin is on
# that multiple has every pin on an M4 track. x stays on the site grid.
proc put_macro {inst x y orientation} {
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    set x [expr {1.08 + 0.054 * round(($x - 1.08) / 0.054)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-50s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set tables [macros_of fakeram_256x64]
set banks [macros_of fakeregfile_64x64]
set ingress_tables {}
set egress_tables {}
foreach inst $tables {
    if {[string match $ingress_table_pattern [$inst getName]]} {
        lappend ingress_tables $inst
    } else {
        lappend egress_tables $inst
    }
}
set ingress_banks {}
set egress_banks {}
foreach inst $banks {
    if {[string match $owner_pattern [$inst getName]]} {
        lappend egress_banks $inst
    } else {
        lappend ingress_banks $inst
    }
}
if {[llength $ingress_tables] != 1 || [llength $egress_tables] != 1 || [llength $ingress_banks] != 4 || [llength $egress_banks] != 4} {
    error "expected 1 + 1 threshold tables and 4 + 4 counter banks, found [llength $ingress_tables] + [llength $egress_tables] and [llength $ingress_banks] + [llength $egress_banks]"
}

lassign [size_of [lindex $tables 0]] table_width table_height
lassign [size_of [lindex $banks 0]] bank_width bank_height

# The egress table feeds only the egress half, so it takes the outer column; the ingress table
# feeds the one-cycle ingress test and sits one column nearer the logic.
puts "macro placement"
set column_x $core_x0
set table_y [expr {$core_y1 - $table_height}]
set bank_y [expr {$table_y - $gap - $bank_height}]
foreach table [list [lindex $egress_tables 0] [lindex $ingress_tables 0]] bank [lrange $ingress_banks 0 1] {
    put_macro $table $column_x $table_y MY
    put_macro $bank [expr {$column_x + $table_width - $bank_width}] $bank_y MY
    set column_x [expr {$column_x + $table_width + $channel}]
}
set upper_y [expr {$core_y1 - $bank_height}]
set lower_y [expr {$upper_y - $gap - $bank_height}]
put_macro [lindex $ingress_banks 2] $column_x $upper_y MY
put_macro [lindex $ingress_banks 3] $column_x $lower_y MY
set ingress_edge [expr {$column_x + $bank_width}]

set column_x [expr {$core_x1 - $bank_width}]
foreach pair {{0 1} {2 3}} {
    put_macro [lindex $egress_banks [lindex $pair 0]] $column_x $upper_y R0
    put_macro [lindex $egress_banks [lindex $pair 1]] $column_x $lower_y R0
    set column_x [expr {$column_x - $channel - $bank_width}]
}
set egress_edge [expr {$column_x + $channel + $bank_width}]

# PINS
set die_top [expr {double([[$block getDieArea] yMax]) / $micron}]

# pipeline edge, above the ingress and decision logic
set north [concat enq_valid [bits enq_data 32] rel_valid [bits rel_data 32] dec_valid [bits dec_data 16] dec_ready]
spread_pins $north M5 north [expr {$ingress_edge + 1}] [expr {$ingress_edge + 26}] $die_top

# spine edge: clock and reset at the middle
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
spread_pins rst_n M5 south [expr {$middle - 1.0}] [expr {$middle - 0.5}] $die_top

# spine edge, west: configuration, pool, outgoing lanes
set spine_west [concat cfg_valid cfg_write [bits cfg_table 2] [bits cfg_addr 8] [bits cfg_wdata 64] cfg_done [bits cfg_rdata 64] \
    [bits pool_free 100] [bits pool_delta 120] \
    xbar_rel_valid [bits xbar_rel_data 22] xbar_enq_valid [bits xbar_enq_data 61]]
spread_pins $spine_west M5 south [expr {$core_x0 + 1}] [expr {$die_width - 100.0 - 1}] $die_top

# spine edge, east 100 um: incoming lanes and responses, one source slice after another,
# split around the clock pin where it falls among them
set spine_east {}
for {set s 0} {$s < 8} {incr s} {
    lappend spine_east "xbar_enq_in_valid\[$s\]"
    lappend spine_east {*}[bits xbar_enq_in_data 58 [expr {58 * $s}]]
    lappend spine_east "xbar_rel_in_valid\[$s\]"
    lappend spine_east {*}[bits xbar_rel_in_data 19 [expr {19 * $s}]]
    lappend spine_east {*}[bits xbar_rsp_in 3 [expr {3 * $s}]]
    lappend spine_east {*}[bits xbar_rsp_out 3 [expr {3 * $s}]]
}
set east_from [expr {$die_width - 100.0}]
set east_to [expr {$core_x1 - 1}]
if {$middle - 1.5 > $east_from && $middle + 1.5 < $east_to} {
    set before [expr {int(round([llength $spine_east] * ($middle - 1.5 - $east_from) / ($east_to - $east_from - 3.0)))}]
    spread_pins [lrange $spine_east 0 [expr {$before - 1}]] M5 south $east_from [expr {$middle - 1.5}] $die_top
    spread_pins [lrange $spine_east $before end] M5 south [expr {$middle + 1.5}] $east_to $die_top
} else {
    spread_pins $spine_east M5 south $east_from $east_to $die_top
}

# west side, below the ingress macros
set scan [concat scan_en [bits scan_in 8] [bits scan_out 8]]
spread_pins $scan M4 west [expr {$core_y0 + 0.5}] [expr {$core_y0 + 0.5 + 17 * 0.192}] $die_top

check_pins_placed $block

save_stage
