source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] channels.tcl]

read_db $::env(RESULTS_DIR)/5_2_route.odb

# CHECKS
global_connect
check_placement -verbose
check_channels
if {[check_antennas]} {
  error "final: antenna violations are left"
}

# SAVE
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $::env(RESULTS_DIR)/6_final.v

# TIMING
# Extracted at nominal; sign-off and the views scale them by corner.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_design_area > $reports/6_final_area.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
