source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails under the rows, Metal4 straps across them, and Metal5 straps on top that are
# the tile's supply pins, where the top's TopMetal1 lands.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap4_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid tile -layer Metal5 -width $strap5_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

# SAVE
write_db $::env(RESULTS_DIR)/2_3_pdn.odb
write_def $::env(RESULTS_DIR)/2_3_pdn.def
