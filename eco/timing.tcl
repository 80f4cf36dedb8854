source flow/top/open.tcl

read_db $::env(ECO_RESULTS)/eco_2_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -corner slow -path_delay max -fields {cap slew fanout}
report_checks -corner fast -path_delay min

# REPAIR
# The release's cells are kept from sizing, and only what misses now is repaired, with no
# setup margin, since the release's own paths would otherwise be reworked. The hold margin,
# the one that the release kept at this step, covers the new paths from the counter into
# the read data and along the new scan stitches.
set start_insts {}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[odb::dbIntProperty_find $inst eco_start] ne "NULL"} {
    lappend start_insts $inst
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -setup_margin 0.0 -hold_margin 0.05

# Repair buffers go into free sites, with every other cell locked.
set status {}
foreach inst [$block getInsts] {
  lappend status [$inst getPlacementStatus]
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set insts [$block getInsts]
detailed_placement
foreach inst $insts state $status {
  $inst setPlacementStatus $state
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
set destroyed 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_3_timing_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
puts "eco: timing repair added [llength $added] cells, [llength $start_insts] release cells kept from it"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco timing after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SAVE
write_db $::env(ECO_RESULTS)/eco_3_timing.odb
