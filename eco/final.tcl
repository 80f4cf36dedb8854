source flow/top/open.tcl
source flow/top/channels.tcl

read_db $::env(ECO_RESULTS)/eco_3_timing.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# ANTENNAS
# Rounds of check, repair and detailed route until no violation is left, so that every
# diode is wired before fill.
set round 0
while {[set violations [check_antennas]] > 0} {
  if {[incr round] > 4} {
    error "eco: $violations antenna violations are left after 4 rounds"
  }
  puts "eco: antenna round $round, $violations violations"
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_4_antenna_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
puts "eco: antennas clean after $round rounds"

# FILL
# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_channels

# SAVE
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $::env(ECO_RESULTS)/6_final.v

# TIMING
set reports $::env(REPORTS_DIR)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/6_final_hold.rpt
report_checks -corner fast -path_delay min -through [get_pins eco1_*/*] -group_path_count 20 > $reports/6_final_eco_hold.rpt
report_checks -corner slow -path_delay max -through [get_pins eco1_*/*] -group_path_count 20 > $reports/6_final_eco_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_design_area > $reports/6_final_area.rpt
source flow/top/clock_report.tcl
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# NETLIST FOR THE EQUIVALENCE CHECK
# The RTL ties the core's scan outputs low, and the stitched netlist drives them from the
# chains, so this copy leaves them out. Nothing is saved after this.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {sg13g2_fill_*} $::env(ECO_RESULTS)/6_final_equiv.v
