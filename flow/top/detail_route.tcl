source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# DETAILED ROUTE
# TopMetal2 carries the grid alone.
proc route_in_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
}

# SPARE PIN KEEP-OUTS
# Held over every routing pass of this stage and removed before the save.
source [file join [file dirname [info script]] .. spares.tcl]
set spare_keepouts [spare_pin_keepouts {Metal2 Metal3}]

route_in_detail

# REPAIR ON EXTRACTED WIRES
# Some nets leave the global route's path round the macros, and one scheduler path lost
# 0.3 ns that way. Repair runs on extracted parasitics, with the margins that the slow
# corner's 12% more capacitance at sign-off takes on setup, slew and load. A net that repair
# buffers is routed again, and in the crowded channels by the bank rows such a net took a
# detour to 0.37 pF. So the rounds repeat on a fresh extraction, with load and slew repair
# alone after the first, until repair changes nothing.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Each signal net's pins with their cells' masters and places, to find what repair changes.
proc layout_state {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $nets
}

# One round: repair, legalize the new, resized and moved cells with every other cell
# locked, and route again each net whose pins changed. Gives the number of such nets.
proc repair_round {block timing} {
  set before [layout_state $block]
  set start_insts {}
  foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  if {$timing} {
    repair_timing -setup -setup_margin 0.50
    repair_timing -hold -setup_margin 0.50 -hold_margin 0.05
  }

  set kept {}
  dict for {name state} $start_insts {
    set inst [$block findInst $name]
    lassign $state status master location
    if {$inst ne "NULL" && $status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set after [layout_state $block]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  if {$rerouted > 0} {
    route_in_detail
  }
  puts "repair: [expr {[llength [$block getInsts]] - [dict size $start_insts]}] cells more, $rerouted nets routed again"
  return $rerouted
}

extract_routed 5_2_route
puts "routed, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
repair_round $block 1
set round 1
while {1} {
  extract_routed 5_2_route
  if {[repair_round $block 0] == 0} break
  if {[incr round] > 4} {
    error "detailed route: load and slew repair still changes nets after 4 rounds"
  }
}
source [file join [file dirname [info script]] hold_macro_inputs.tcl]

# ANTENNAS
# Rounds of check, repair and detailed route until no violation is left, so that every
# diode is wired before fill.
set round 0
while {[set violations [check_antennas]] > 0} {
  if {[incr round] > 4} {
    error "detailed route: $violations antenna violations are left after 4 rounds"
  }
  puts "antenna round $round: $violations violations"
  repair_antennas sg13g2_antennanp
  route_in_detail
}

# FILL
# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# SAVE
remove_spare_pin_keepouts $spare_keepouts
write_db $::env(RESULTS_DIR)/5_2_route.odb
