source flow/top/open.tcl

read_db $::env(ECO_RESULTS)/eco_1_patch.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# DETAILED ROUTE
# Nets that kept their wires are left as they are, and the router wires the rest from the
# incremental global route.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# SAVE
write_db $::env(ECO_RESULTS)/eco_2_route.odb
