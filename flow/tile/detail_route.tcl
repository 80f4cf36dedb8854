source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas

# SAVE
write_db $::env(RESULTS_DIR)/5_2_route.odb
