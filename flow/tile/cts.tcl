source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds 8 sinks at most.
# CTS_ARGS, from the make rule, bounds the skew: the chain and scan ports count from the
# registers' mean arrival, and the registers behind them have to stay near it.
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port delays are read again so that they count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# At 6.666 ns a setup margin of 0.05 ns left the tree stage at +0.117 ns, under the +0.148 ns
# that release 1.7 had here at 7.30 ns, and 0.20 ns reaches +0.219 ns for no more area. The
# chain ports' hold is finished after detailed routing on sign-off's parasitics, so the hold
# margin stays small.
set setup_margin 0.20
set hold_margin 0.06
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# HOLD ON THE CHAIN AND SCAN INPUTS
# The repair above stops short on these ends (in release 1.4's tile it placed 25 cells and
# left 521 ends short). They are repaired here even at the cost of setup on these paths,
# because the channels between the tiles hold no cells. The delay cells are then kept, so
# that later setup repair cannot take them out again.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_touch [get_cells -quiet hold*]
detailed_placement
check_placement -verbose

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_clock_latency -clock clk -corner slow -digits 3 > $reports/4_cts_clock.rpt
report_clock_latency -clock clk -corner fast -digits 3 >> $reports/4_cts_clock.rpt
report_clock_skew -clock clk -digits 3 >> $reports/4_cts_clock.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/4_cts_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 5 -sort_by_slack >> $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt
report_design_area > $reports/4_cts_area.rpt

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# SCAN ENABLE TREE
# Timed last, because the scan shift constraints replace the functional ones.
source [file join [file dirname [info script]] scan_enable_report.tcl]
report_scan_enable_tree [file join [file dirname $::env(SDC_FILE)] ${design}_scan_shift.sdc]
