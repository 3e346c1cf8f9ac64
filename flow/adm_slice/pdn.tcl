source [file join [file dirname [info script]] common.tcl]
load_stage

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 and M6; the block's supply pins are the M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAMs' supply pins are M4 bars across their width; M5 straps over each macro pick them up
# and meet the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64} \
    -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The grid's connectivity is checked by scripts/check_supply.tcl once the cells are legalized on
# its rails, where it also judges each cell's rail pins; here it was a minute of the stage.
pdngen

save_stage
