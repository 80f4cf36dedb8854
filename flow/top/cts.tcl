source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] channels.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# RESET TRUNK
# Repair strung the synchronised core reset to the tiles through a chain of small buffers,
# which missed the tiles' reset budget by 1.1 ns once routed. The tiles' rst_n pins now hang
# on a trunk of their own: one strong buffer above the middle of the tile row and one buffer
# in front of each tile's pin, all kept from later repair.
proc driver_through_buffers {net} {
  set inverters 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      if {$inverters % 2} {
        error "cts: [$net getName] reaches a tile's rst_n through $inverters inverters"
      }
      return $net
    }
    incr inverters [expr {$kind eq "inv"}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Repair may have strung the reset through buffers and inverter pairs, which end at one net.
set reset_source [driver_through_buffers [[$block findITerm u_tile0/rst_n] getNet]]
foreach tile $tiles {
  if {[driver_through_buffers [[$block findITerm $tile/rst_n] getNet]] ne $reset_source} {
    error "cts: $tile/rst_n comes from another reset"
  }
}
puts "reset trunk: source net [$reset_source getName]"

set dbu [$block getDbUnitsPerMicron]
set trunk_y [expr {[[[$block findInst u_tile0] getBBox] yMax] + round(2 * $track_pitch_y * $dbu)}]
set first [[$block findInst u_tile0] getBBox]
set last [[$block findInst u_tile3] getBBox]
set trunk_x [expr {([$first xMin] + [$last xMax]) / 2}]

set idle {}
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] reset_trunk_root]
set trunk_net [odb::dbNet_create $block reset_trunk]
[$root findITerm A] connect $reset_source
[$root findITerm X] connect $trunk_net
$root setLocation $trunk_x $trunk_y
$root setPlacementStatus PLACED
foreach tile $tiles {
  set pin [$block findITerm $tile/rst_n]
  lassign [$pin getAvgXY] found pin_x pin_y
  lappend idle [[$pin getNet] getName]
  $pin disconnect
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] reset_trunk_leaf_$tile]
  set leaf_net [odb::dbNet_create $block reset_trunk_$tile]
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm X] connect $leaf_net
  $pin connect $leaf_net
  $leaf setLocation [expr {int($pin_x)}] $trunk_y
  $leaf setPlacementStatus PLACED
}

# Buffers that fed only the tiles now drive nothing, and go back along the old chain.
set dropped 0
foreach name [lsort -unique $idle] {
  set net [$block findNet $name]
  while {$net ne "NULL" && $net ne $reset_source && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set output [lindex [$net getITerms] 0]
    set driver [$output getInst]
    if {![$output isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
}
puts "reset trunk: [llength $tiles] branches, $dropped idle buffers removed"
detailed_placement
set_dont_touch [get_cells reset_trunk_*]
set_dont_touch [get_nets reset_trunk*]

# CLOCK TREE
# The tiles' views give their insertion delay from the clk pin to their registers, and the
# tree builder balances each tile pin against the top's registers with it. The SRAMs' clock
# pins are sinks of the same tree. Liberty's fanout limit of 8 binds the clock nets too.
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# CLOCK PORTS
# Sign-off holds a clock port to the fanout limit of 8 as well. The builder can hang every leaf
# buffer of a small clock on its port (13 for the 92 registers of cfg_clk), so such loads are
# split by position under buffers of their own, each next to its loads.
foreach port_name {clk cfg_clk} {
  set port_net [[$block findBTerm $port_name] getNet]
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} \
    [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name ${port_name}_port_buffer_$group
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts "clock port: $name drives [llength $members] of the [llength $loads] loads of $port_name"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# EARLY SRAM CLOCKS
# The feature store's and the line store's read paths have the least margin of the SRAMs at
# 6.666 ns (run 038: 0.43 to 0.54 ns), and the tree clocks those macros after their read
# registers. Each leaf buffer that clocks only these macros is taken out, so that they hang one
# buffer earlier on its parent net. Their inputs keep over 3 ns of setup at the slow corner
# (run 038), and their hold at the fast corner grows.
set early_macros {u_feature_store.g_macro[0].u_sram.u_macro u_feature_store.g_macro[1].u_sram.u_macro
  u_feature_store.g_macro[2].u_sram.u_macro u_feature_store.g_macro[3].u_sram.u_macro u_builder.u_line_store.u_macro}
set early_insts [lmap name $early_macros { $block findInst $name }]
set early_leaves {}
foreach inst $early_insts {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {A_CLK B_CLK}} {
      lappend early_leaves [[$pin getNet] getName]
    }
  }
}
foreach leaf_name [lsort -unique $early_leaves] {
  set leaf [$block findNet $leaf_name]
  set buffer NULL
  set pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    } elseif {[$iterm getInst] in $early_insts} {
      lappend pins $iterm
    } else {
      error "cts: $leaf_name clocks [[$iterm getInst] getName] beside the SRAMs"
    }
  }
  set parent [[$buffer findITerm A] getNet]
  set loads [expr {[llength [$parent getITerms]] - 2 + [llength $pins]}]
  if {$loads > 8} {
    error "cts: [$parent getName] would have $loads loads"
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $parent
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
  puts "early SRAM clock: [llength $pins] pins from $leaf_name to [$parent getName], $loads loads"
}

# CONSTRAINTS AFTER THE TREE
# Port delays are read again so that they count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Hold into the SRAMs needs a margin of 0.1 ns, and every end gets the same.
set setup_margin 0.05
set hold_margin 0.10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Repeaters of the upper banks' read data that repair set in the lower bank pin channel drew
# 93 of those wires through its mouth in release 1.4, against 22 in release 1.2, and global
# routing ran over capacity there. They go to the same place in their own channel, and the
# repair at global route times them there.
source [file join [file dirname [info script]] channel_repeaters.tcl]
move_foreign_repeaters
detailed_placement

# The moves stretch some repaired nets, among them the bank arbiters' mask gate enables, which
# fell to -0.63 ns at 6.666 ns, so setup is repaired again where the repeaters now stand.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_channels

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
report_checks -corner slow -path_delay max -through [get_pins u_tile*/rst_n] -format end -group_path_count 4 > $reports/4_cts_reset.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt
report_design_area > $reports/4_cts_area.rpt

# TILE CLOCK PINS
# Each tile's registers see the arrival at its clk pin plus the view's insertion delay.
source [file join [file dirname [info script]] clock_report.tcl]

# SCAN ENABLE TREE
# Placement built it as a planned tree (scan_tree.tcl). The walk counts its levels from the port.
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set widest 0
set sinks 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  incr levels
  set nets $next
}
puts "scan_en tree: $sinks loads behind $buffers buffers and inverters in $levels levels, at most $widest loads a net"
if {$widest > 8} {
  error "cts: a net of the scan_en tree has $widest loads"
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
