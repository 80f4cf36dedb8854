source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# DETAILED ROUTE
# The input pins' nets go first, so that each gate and its diode are joined on the lower
# layers before other wires take the tracks between them.
set first_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    lappend first_nets [[$bterm getNet] getName]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1 \
  -first_nets $first_nets
check_antennas

# SAVE
write_db $::env(RESULTS_DIR)/5_2_route.odb
