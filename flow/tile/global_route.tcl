source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

source [file join [file dirname [info script]] port_diodes.tcl]

# GLOBAL ROUTE
# Metal2 carries most of the cells' pin access, so it gets the largest cut. Metal3 and Metal4
# keep most of their room because the tile has no signal layer above them.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# As after the tree, hold comes first on the chain and scan inputs and their delay cells
# stay. Setup repair is bounded in passes.
estimate_parasitics -global_routing
set hold_margin 0.06
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_touch [get_cells -quiet hold*]

# POWER RECOVERY
# Setup kept beyond the margin goes back as smaller cells. The cones of the data ports keep
# their sizes, because the tile's timing views carry those delays into the top's synthesis.
set data_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {rst_n scan_en} ? [continue] : $port} }]
set port_cones {}
foreach cell [concat [get_fanout -from $data_inputs -only_cells -flat] [get_fanin -to [all_outputs] -only_cells -flat]] {
  if {[get_full_name $cell] ne ""} {
    lappend port_cones $cell
  }
}
set_dont_touch $port_cones
repair_timing -recover_power 100 -setup_margin 0.10
unset_dont_touch $port_cones
set_dont_touch [get_cells -quiet hold*]
detailed_placement
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ANTENNAS
repair_antennas $port_diode_cell -ratio_margin 30
check_antennas

# FILL
# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# SAVE
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/5_1_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_limits.rpt
report_design_area > $reports/5_1_area.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable_report.tcl]
report_scan_enable_tree [file join [file dirname $::env(SDC_FILE)] ${design}_scan_shift.sdc]
