source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# DETAILED ROUTE
# The input pins' nets go first, so that each gate and its diode are joined on the lower
# layers before other wires take the tracks between them.
set first_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    lappend first_nets [[$bterm getNet] getName]
  }
}
proc route_in_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1 \
    -first_nets $::first_nets
}

# SPARE PIN KEEP-OUTS
# Held over every routing pass of this stage and removed before the save.
source [file join [file dirname [info script]] .. spares.tcl]
set spare_keepouts [spare_pin_keepouts {Metal2 Metal3}]

route_in_detail

# HOLD ON EXTRACTED WIRES
# The chain ports leave tens of picoseconds of hold and setup, and the stage's own extraction
# reads them kinder than sign-off. They are timed here on parasitics extracted as sign-off
# extracts them, and the nets that repair changes are routed again.
source [file join [file dirname [info script]] .. route_repair.tcl]
read_signoff_parasitics $::env(RESULTS_DIR)/5_2_route
puts "routed, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The gates on the input ports and their diodes keep their places and wires, so that each
# diode still joins its gate before the pin does.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend port_cells $inst
    }
  }
}

remove_fillers

# HOLD FROM THE CHAIN PORTS
# Repair on the flow's own extraction leaves some of their ends short of hold on sign-off's.
# Each end short of the target gets a delay cell of its own where its setup allows one.
set chain_inputs [get_ports {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready}]
set chain_ends [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */GATE]]
lassign [repair_hold_class $block $chain_inputs $chain_ends 0.08 \
  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 0.05 3 $::env(RESULTS_DIR)/5_2_route] \
  hold_before hold_after added rerouted skipped
puts [format "repair: chain port hold %+.3f ns before and %+.3f ns after, %d cells more, %d nets routed again, %d ends without setup to spare" \
  $hold_before $hold_after $added $rerouted $skipped]

foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}

# ANTENNAS
set round 0
while {[set violations [check_antennas]] > 0} {
  if {[incr round] > 3} {
    error "detailed route: $violations antenna violations are left after 3 rounds"
  }
  puts "antenna round $round: $violations violations"
  repair_antennas $port_diode_cell
  route_in_detail
}

# DIODES BEFORE PINS
# Each gate on an input port must be joined to its diode on a layer no higher than the one
# that joins it to the pin. Near the north pins a neighbour's jog can block the track between
# gate and diode, and the router then climbed to Metal4 for the diode alone. Such a net is
# routed again first, with the nets whose wires cross its gate and diode.
proc wire_edges {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set edges {}
  set junctions {}
  set previous {}
  set level 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous [lreplace [dict get $junctions [$decoder getJunctionValue]] 2 2 $level]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node [list $x $y $level]
      if {[llength $previous]} {
        lappend edges [list $previous $node $level]
      }
      dict set junctions [$decoder getJunctionId] $node
      set previous $node
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set above [[$decoder getLayer] getRoutingLevel]
      lassign $previous x y
      set node [list $x $y $above]
      lappend edges [list $previous $node [expr {max($level, $above)}]]
      set level $above
      dict set junctions [$decoder getJunctionId] $node
      set previous $node
    }
  }
  return $edges
}

proc nodes_in {edges box top} {
  set nodes {}
  foreach edge $edges {
    foreach node [lrange $edge 0 1] {
      lassign $node x y level
      if {$level <= $top && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend nodes $node
      }
    }
  }
  return $nodes
}

# The lowest routing level over which the wire joins FROM to TO.
proc join_level {edges from to} {
  for {set limit 1} {$limit <= 7} {incr limit} {
    set reached {}
    foreach node $from {
      dict set reached $node 1
    }
    set changed 1
    while {$changed} {
      set changed 0
      foreach edge $edges {
        lassign $edge a b level
        if {$level > $limit} continue
        if {[dict exists $reached $a] != [dict exists $reached $b]} {
          dict set reached $a 1
          dict set reached $b 1
          set changed 1
        }
      }
    }
    foreach node $to {
      if {[dict exists $reached $node]} {
        return $limit
      }
    }
  }
  return 99
}

proc late_diode_nets {block} {
  set late {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {[$net getWire] eq "NULL"} continue
    set edges [wire_edges $net]
    set pin [nodes_in $edges [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] 99]
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set nodes [nodes_in $edges [$iterm getBBox] 2]
      if {[[[$iterm getInst] getMaster] getName] eq $::port_diode_cell} {
        lappend diodes {*}$nodes
      } else {
        lappend gates $nodes
      }
    }
    foreach gate $gates {
      if {[join_level $edges $gate $diodes] > [join_level $edges $gate $pin]} {
        lappend late $net
        break
      }
    }
  }
  return $late
}

for {set round 1} {$round <= 3} {incr round} {
  set late [late_diode_nets $block]
  if {![llength $late]} break
  set crossing {}
  foreach net $late {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    foreach other [$block getNets] {
      if {[$other isSpecial] || $other in $late || [$other getWire] eq "NULL" || $other in [dict keys $crossing]} continue
      set box [[$other getWire] getBBox]
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        dict set crossing $other 1
      }
    }
  }

  # The gate moves along its row by a site or two, away from the jog that blocked its track.
  set shift [expr {[lindex {1 -1 2} [expr {$round - 1}]] * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net $late {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [[$gate getMaster] getName] eq $port_diode_cell} continue
      lassign [$gate getLocation] x y
      $gate setPlacementStatus PLACED
      $gate setLocation [expr {$x + $shift}] $y
      foreach gate_iterm [$gate getITerms] {
        set gate_net [$gate_iterm getNet]
        if {$gate_net ne "NULL" && ![$gate_net isSpecial]} {
          dict set crossing $gate_net 1
        }
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [concat $late [dict keys $crossing]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "diodes before pins, round $round: [llength $late] nets with their gates moved and [dict size $crossing] crossing nets routed again"
  set first_nets [lmap net $late { $net getName }]
  route_in_detail
}
set late [late_diode_nets $block]
if {[llength $late]} {
  error "detailed route: [llength $late] input nets join their diode after their pin: [lmap net $late { $net getName }]"
}
puts "diodes before pins: every gate on an input port joins its diode no later than its pin"

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# SAVE
remove_spare_pin_keepouts $spare_keepouts
write_db $::env(RESULTS_DIR)/5_2_route.odb

# TIMING AFTER REPAIR
read_signoff_parasitics $::env(RESULTS_DIR)/5_2_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
