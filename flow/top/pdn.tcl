source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/2_2_scan.odb

# SUPPLY NETS
# The SRAMs bring VDD!, VDDARRAY! and VSS! on Metal4, and the tiles VDD and VSS on Metal5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps across them and TopMetal2 straps on top, which are the
# supply pins. TopMetal2 straps are 10 um wide, so pairs keep well over the 5 um that TM2.bR
# asks of wide lines side by side.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 75.60 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The core grid does not reach the SRAMs' Metal4 supply pins. Metal5 straps cross them over
# each macro and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRID
# The tiles' Metal5 straps are their supply pins, and TopMetal1 lands on them.
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

# SAVE
write_db $::env(RESULTS_DIR)/2_3_pdn.odb
write_def $::env(RESULTS_DIR)/2_3_pdn.def
