source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. route_repair.tcl]

read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

proc route_in_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_setup_drc.rpt \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
}

# SPARE PIN KEEP-OUTS
# Held over every routing pass of this stage and removed before the save.
source [file join [file dirname [info script]] .. spares.tcl]
set spare_keepouts [spare_pin_keepouts {Metal2 Metal3}]

# SETUP ON SIGN-OFF PARASITICS
# The route stage repairs setup on its own extraction with a margin of 0.50 ns. Where a bank's
# read data leave the crowded channel mouth for the hub, a small inverter drives about
# 0.24 pF through many vias, and sign-off read such a path 0.42 ns slower than the stage did
# (release 1.4's first top: +0.364 against -0.060 ns). So the routed top is timed here as
# sign-off times it, repair runs on the ends short of the target, and the changed nets are
# routed again, until the target is met.
set setup_target 0.20
remove_fillers
set round 0
while 1 {
  read_signoff_parasitics $::env(RESULTS_DIR)/5_2_setup
  set worst [worst_slack -max]
  puts [format "setup on sign-off parasitics, round %d: %+.3f ns" $round $worst]
  if {$worst >= $setup_target} break
  if {[incr round] > 3} {
    error [format "setup repair: %+.3f ns after 3 rounds, short of %.3f ns" $worst $setup_target]
  }

  set before [net_pins $block]
  set placed [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
  global_route -start_incremental
  repair_timing -setup -setup_margin [expr {$setup_target + 0.05}]
  set released [release_changed_nets $block $before $placed]
  global_route -end_incremental
  puts "repair: $released nets routed again"
  if {$released == 0} {
    error "setup repair: repair changed no net"
  }
  route_in_detail
}
file delete $::env(RESULTS_DIR)/5_2_setup.spef
report_worst_slack -min -digits 3

# ANTENNAS
set round 0
while {[set violations [check_antennas]] > 0} {
  if {[incr round] > 4} {
    error "setup repair: $violations antenna violations are left after 4 rounds"
  }
  puts "antenna round $round: $violations violations"
  repair_antennas sg13g2_antennanp
  route_in_detail
}

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# SAVE
remove_spare_pin_keepouts $spare_keepouts
write_db $::env(RESULTS_DIR)/5_2_setup.odb
