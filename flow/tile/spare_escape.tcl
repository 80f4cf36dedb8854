source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]

# SPARE PIN ESCAPES
# A spare's input can lose every way out to the wires of its neighbours, and a later change
# then has no room to reach it. For each such pin the plan names a Metal2 corridor from the
# pin past the reach and the nets whose wires cross it. Those nets are routed again with the
# corridor held.
set corridors {}
set nets {}
set plan [open $::env(ESCAPE_PLAN)]
gets $plan
while {[gets $plan line] >= 0} {
  lassign [split $line \t] instance pin x0 y0 x1 y1 names
  lappend corridors [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
  foreach name [split $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spare escape: no net $name"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
close $plan
puts "spare escape: [llength $corridors] corridors, [llength $nets] nets routed again"

if {[llength $corridors]} {
  source [file join [file dirname [info script]] .. spares.tcl]
  set spare_keepouts [spare_pin_keepouts {Metal2 Metal3}]
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_escape_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set round 0
  while {[set violations [check_antennas]] > 0} {
    if {[incr round] > 4} {
      error "spare escape: $violations antenna violations are left after 4 rounds"
    }
    puts "antenna round $round: $violations violations"
    repair_antennas $port_diode_cell
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_escape_drc.rpt \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  }
  remove_spare_pin_keepouts $spare_keepouts
  foreach corridor $corridors {
    odb::dbObstruction_destroy $corridor
  }
}

# SAVE
write_db $::env(RESULTS_DIR)/5_2_escape.odb
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
