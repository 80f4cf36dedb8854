source flow/top/open.tcl

read_db $::env(ECO_RESULTS)/eco_2_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# REPAIR ON EXTRACTED WIRES
# The release's cells are kept from sizing, and only what misses now is repaired: no setup margin, since the release's own paths would
# otherwise be reworked, and the hold margin that the release kept at this step. The hold
# margin covers the new paths from the counter into the read data and along the new scan
# stitches.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -corner slow -path_delay max -fields {cap slew fanout}
report_checks -corner fast -path_delay min
set start_insts [lmap inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst eco_start] eq "NULL"} continue
  set inst
}]
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin 15 -cap_margin 15"
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
puts "eco: [llength $start_insts] release cells kept from repair"
puts "eco: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"

# SAVE
write_db $::env(ECO_RESULTS)/eco_3_timing.odb
