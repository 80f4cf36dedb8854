source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] channels.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# TILE ANTENNAS
# The router's antenna check cannot see the gates and drivers behind a tile's pins, so a
# diode is put beside every tile input and beside every gate that a tile drives. Wires from
# one tile straight to the next stay inside the channel, are 19.2 um long and get none,
# because the channel holds no cells.
set diode_master [$db findMaster sg13g2_antennanp]
proc add_diode {net x y} {
  global block diode_master
  set name "tile_antenna_[incr ::diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  # The reset trunk's nets are kept from repair, and open only for this.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}

set diodes 0
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  foreach iterm [[$block findInst $tile] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set from_tile 0
    set gates {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[[[$other getInst] getMaster] isBlock]} {
        set from_tile 1
      } elseif {[$other isInputSignal]} {
        lappend gates $other
      }
    }
    if {[$iterm isInputSignal] && !$from_tile} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    }
    if {[$iterm isOutputSignal]} {
      foreach gate $gates {
        lassign [$gate getAvgXY] found x y
        add_diode $net $x $y
      }
    }
  }
}
puts "tile antennas: $diodes diodes"
global_connect
detailed_placement
check_placement -verbose
check_channels

# GLOBAL ROUTE
# Metal2 and Metal3 give up part of their tracks to pin access and the cells' own wiring.
# Metal5 and TopMetal1 carry no pins, so they keep all of theirs: with TopMetal1 cut like the
# layers below, the wires across the feature store and the bank rows overflowed it (207 of
# 415 tracks over).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.00
set_global_routing_layer_adjustment TopMetal1 0.00

# The 4.8 um gaps between SRAMs side by side hold a few vertical tracks, which the router
# filled past their capacity at the gaps' edges. They are closed on Metal2 and Metal4, so that
# wires cross the macro rows on TopMetal1 instead. TopMetal1 is closed there too, because its
# one or two tracks in a gap drew the crossing wires to the gap's mouth, while over the macros
# it is free along the whole row. The router cuts no edge of the gcells that a region's border
# crosses, so each gap keeps its tracks across the gcell edge at its ends. Reaching a gcell
# further to close them moved the overflow beside the feature store's east end and cost 2,593 um2
# of cells at this stage (run 035).
set dbu [$block getDbUnitsPerMicron]
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_tile* [$inst getName]]} continue
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}]
set gap_margin 7.20            ;# one gcell
foreach left $srams {
  foreach right $srams {
    lassign $left x1 y1 x2 y2
    lassign $right x3 y3
    if {abs($y1 - $y3) > 0.01 || $x3 <= $x2 || $x3 - $x2 > 6.00} continue
    foreach layer {Metal2 Metal4 TopMetal1} {
      set gap [list [expr {$x2 - $gap_margin}] [expr {$y1 - $gap_margin}] [expr {$x3 + $gap_margin}] [expr {$y2 + $gap_margin}]]
      set_global_routing_region_adjustment $gap -layer $layer -adjustment 1.00
    }
  }
}
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_first.rpt

# REPAIR ON GLOBAL ROUTES
# Sign-off extracts the slow corner with 12% more capacitance than these estimates, so setup
# is repaired with a margin, and the limits too: without them two long nets from the feature
# store's read data broke the slew limit at sign-off by 3%.
estimate_parasitics -global_routing
set setup_margin 0.35
set hold_margin 0.10
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# The spare slack beyond the margin goes back as smaller cells. The top's synthesis maps for
# area wherever the tiles' views leave it time, and placement's repair then buffers more, so
# with release 1.4's views the top came out 7,500 um2 larger than release 1.3 without this.
repair_timing -recover_power 100 -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
check_channels

# FRESH ROUTE
# The guides for detailed routing come from a route made again from scratch after repair.
# The router accepts overflow once -allow_congestion has been given in the session, so the
# stage stops here on the overflow that the route leaves in the gcell grid.
# FRESH_ROUTE_ARGS, from the make rule, keeps this route to the floorplan's tracks. With
# Metal4 routed off them at its least pitch, the route left the mouth of the feature store's
# lower gap a Metal4 track over, where the wires that find TopMetal1 full over the macros
# drop to the band.
puts "fresh route"
set congestion_report $::env(REPORTS_DIR)/5_1_congestion.rpt
file delete -force $congestion_report
global_route {*}$::env(FRESH_ROUTE_ARGS) -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report

# OVERFLOW GATE
# No edge may be over capacity. Edges in a bank pin channel or at its mouth, where the banks'
# read data leave for the hub, are counted apart. With each channel's repeaters kept in their
# own channel and the fresh route kept to the tracks, nine placements routed with none.
set mouth 50.0
set channels {}
foreach {lower upper} {0 1 2 3} {
  set bottom [tcl::mathfunc::max {*}[lmap bank {0 1 2 3} { [[$block findInst "g_bank\[[expr {4 * $lower + $bank}]\].u_bank.u_macro"] getBBox] yMax }]]
  set top [tcl::mathfunc::min {*}[lmap bank {0 1 2 3} { [[$block findInst "g_bank\[[expr {4 * $upper + $bank}]\].u_bank.u_macro"] getBBox] yMin }]]
  lappend channels [list [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}
set channel_east [expr {[tcl::mathfunc::max {*}[lmap bank {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  [[$block findInst "g_bank\[$bank\].u_bank.u_macro"] getBBox] xMax }]] / double($dbu) + $mouth}]
# The grid holds each gcell's capacity and use on each layer, blockages included, and an
# edge's overflow is the sum over the routing layers of one direction. The router's report
# is no measure: a route that ends clean still writes the edges of the last earlier route in
# the session that had any, so the report is removed when the grid shows none.
set tech [$db getTech]
set routing_layers [lmap layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < [[$tech findLayer $min_signal_layer] getRoutingLevel] || $level > [[$tech findLayer $max_signal_layer] getRoutingLevel]} continue
  set layer
}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set overflow {}
foreach layer $routing_layers {
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set extra [expr {int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
      if {$extra > 0} {
        dict lappend overflow [list $i $j [$layer getDirection]] [list [$layer getName] $extra]
      }
    }
  }
}
set edges [dict size $overflow]
set worst 0
set in_channels 0
dict for {edge layers} $overflow {
  lassign $edge i j
  set x0 [expr {[lindex $grid_x $i] / double($dbu)}]
  set y0 [expr {[lindex $grid_y $j] / double($dbu)}]
  set x1 [expr {[lindex $grid_x [expr {$i + 1}]] / double($dbu)}]
  set y1 [expr {[lindex $grid_y [expr {$j + 1}]] / double($dbu)}]
  set over [tcl::mathop::+ {*}[lmap entry $layers { lindex $entry 1 }]]
  set worst [expr {max($worst, $over)}]
  foreach channel $channels {
    lassign $channel bottom top
    if {$x0 < $channel_east && $y1 > $bottom && $y0 < $top} {
      incr in_channels
    }
  }
  puts [format "overflow at (%.1f, %.1f) - (%.1f, %.1f) um, %d over on %s" $x0 $y0 $x1 $y1 $over [join [lmap entry $layers { lindex $entry 0 }] ", "]]
}
if {$edges == 0} {
  file delete -force $congestion_report
}
puts "overflow: $edges gcell edges, at most $worst tracks over, $in_channels in the bank pin channels"
if {$edges > 0} {
  error "global route: $edges gcell edges over capacity, up to $worst tracks, $in_channels in the bank pin channels"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# FILL
# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_channels

# SAVE
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/5_1_grt.guide

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/5_1_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/5_1_hold.rpt
report_checks -corner slow -path_delay max -through [get_pins u_tile*/rst_n] -format end -group_path_count 4 > $reports/5_1_reset.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_limits.rpt
report_design_area > $reports/5_1_area.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
