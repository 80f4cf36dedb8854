source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# DETAILED ROUTE
# TopMetal2 carries the grid alone.
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# Some nets leave the global route's path round the macros, and one scheduler path lost
# 0.3 ns that way. Repair runs on extracted parasitics, with the margins that the slow
# corner's 12% more capacitance at sign-off takes on setup, slew and load, and routes its
# changes.
repair_routed_timing -setup_margin 0.50 -hold_margin 0.05 -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin 15 -cap_margin 15"
check_antennas

# SAVE
write_db $::env(RESULTS_DIR)/5_2_route.odb
