source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/2_3_pdn.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set rows [$block getRows]

# WRITE DATA REGISTER
# One register of the hub drives the write data pins of all sixteen banks.
set write_data {}
foreach inst [$block getInsts] {
  if {[regexp {^u_hub\.bank_write_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] getName] in $scan_masters} {
    dict set write_data $bit $inst
  }
}
set data_pins {}
dict for {bit inst} $write_data {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $bank_master && [$iterm isInputSignal]} {
      dict lappend data_pins $bit $iterm
    }
  }
}
set pin_count [llength [concat {*}[dict values $data_pins]]]
if {[dict size $write_data] != 20 || [lindex [lsort -integer [dict keys $write_data]] end] != 19 || $pin_count != 320} {
  error "place: expected one write data register u_hub.bank_write_data\[19:0\] on 320 bank pins, found [dict size $write_data] flops on $pin_count pins"
}
set write_data_names [lmap inst [dict values $write_data] { $inst getName }]

# BANK REGISTERS
# Each bank's registers sit in the pin channel in front of its macro: the read register,
# since the read takes most of the cycle, and the hub's address and enable registers.
# Global placement alone leaves them anywhere on the way to the hub, since a register
# between two wires costs the same all along, so they are set here by hand on the three
# rows nearest the macro, each near its pin, and held there.
set step [[[lindex $rows 0] getSite] getWidth]
set register_rows 3
for {set bank 0} {$bank < 16} {incr bank} {
  set macro [$block findInst "g_bank\[$bank\].u_bank.u_macro"]
  set box [$macro getBBox]
  set facing_up [expr {[$macro getOrient] eq "MX"}]

  set near {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMax] || [$row_box xMin] > [$box xMin]} continue
    if {$facing_up && [$row_box yMin] >= [$box yMax]} {
      lappend near [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin] [$row getOrient]]
    }
    if {!$facing_up && [$row_box yMax] <= [$box yMin]} {
      lappend near [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin] [$row getOrient]]
    }
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$register_rows - 1}]]

  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] getName] ni $scan_masters || [$inst getName] in $write_data_names} continue
      if {([$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D") || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        lappend registers [list $inst [lindex [$iterm getAvgXY] 1]]
      }
    }
  }

  set next [lrepeat $register_rows [$box xMin]]
  set index 0
  foreach entry [lsort -integer -index 1 [lsort -unique -index 0 $registers]] {
    lassign $entry inst pin_x
    set row [expr {$index % $register_rows}]
    lassign [lindex $near $row] distance row_y orient
    set width [[$inst getMaster] getWidth]
    set x [expr {max([lindex $next $row], (($pin_x - $width / 2) / $step) * $step)}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lset next $row [expr {$x + $width}]
    incr index
  }
}

# WRITE DATA POINT
# The write data pins' centroid lies on the seam between the two middle bank rows, where
# there are no rows. The register goes instead to the point on the rows of a bank pin
# channel, spine end included, with the shortest longest route to the 320 pins, and repair
# buffers its loads from there. The longest Manhattan distance from x, y is the largest of
# u - min(u), max(u) - u, v - min(v) and max(v) - v, with u = x + y and v = x - y.
set dbu [$block getDbUnitsPerMicron]
set us {}
set vs {}
foreach pin [concat {*}[dict values $data_pins]] {
  lassign [$pin getAvgXY] found x y
  lappend us [expr {$x + $y}]
  lappend vs [expr {$x - $y}]
}
lassign [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]] u_min u_max v_min v_max
set channels {}
foreach {lower upper} {0 1 2 3} {
  set bottom [tcl::mathfunc::max {*}[lmap bank {0 1 2 3} { [[$block findInst "g_bank\[[expr {4 * $lower + $bank}]\].u_bank.u_macro"] getBBox] yMax }]]
  set top [tcl::mathfunc::min {*}[lmap bank {0 1 2 3} { [[$block findInst "g_bank\[[expr {4 * $upper + $bank}]\].u_bank.u_macro"] getBBox] yMin }]]
  lappend channels [list $bottom $top]
}
set flop [lindex [dict values $write_data] 0]
set flop_width [[$flop getMaster] getWidth]
set best {}
foreach row $rows {
  set box [$row getBBox]
  set in_channel 0
  foreach channel $channels {
    lassign $channel bottom top
    set in_channel [expr {$in_channel || ([$box yMin] >= $bottom && [$box yMax] <= $top)}]
  }
  if {!$in_channel} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set a [expr {max($y - $u_min, -$y - $v_min)}]
  set b [expr {max($u_max - $y, $v_max + $y)}]
  set x [expr {min(max(($b - $a) / 2, [$box xMin] + $flop_width / 2), [$box xMax] - $flop_width / 2)}]
  set reach [expr {max($x + $a, $b - $x)}]
  if {![llength $best] || $reach < [lindex $best 0]} {
    set best [list $reach $x $y]
  }
}
if {![llength $best]} {
  error "place: no rows in the bank pin channels"
}
lassign $best reach point_x point_y

# Held there through global placement, which draws the load enable's gates to it.
foreach inst [dict values $write_data] {
  set master [$inst getMaster]
  $inst setLocation [expr {round($point_x - [$master getWidth] / 2)}] [expr {round($point_y - [$master getHeight] / 2)}]
  $inst setPlacementStatus FIRM
}
puts [format "write data: point %.2f, %.2f um, longest route %.1f um to the 320 bank pins" \
  [expr {$point_x / $dbu}] [expr {$point_y / $dbu}] [expr {$reach / $dbu}]]

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN ENABLE
# The enable is kept from placement's and repair's buffering, and gets its own tree once
# the cells have settled.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1

# PLACEMENT
buffer_ports
global_placement -density $place_density -timing_driven -routability_driven -incremental

# Partial blockages only steer global placement. The legaliser takes them as full, which
# would push the ties of the banks' pins out of the channels, so they go before repair.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design

# TIES
# Repair gives each macro pin that the RTL ties off a tie cell of its own, but places it by
# the cell's other ties, often on the far side of the macro. Each goes to its pin, and the
# legaliser then finds it a site in the pin channel.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        $inst setLocation $x $y
        incr moved
        break
      }
    }
  }
}
puts "ties: $moved moved to their macro pins"

source [file join [file dirname [info script]] scan_tree.tcl]
$scan_enable setDoNotTouch 0
build_scan_tree $scan_enable 7 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SPARES
# A cluster at the east mouth of a bank pin channel took global routing over capacity there
# in release 1.3, so the mouths are kept clear. Clusters further in still cover the banks'
# registers.
set east [tcl::mathfunc::max {*}[lmap bank {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  [[$block findInst "g_bank\[$bank\].u_bank.u_macro"] getBBox] xMax }]]
set ::spare_keepouts [lmap channel $channels {
  lassign $channel bottom top
  list [expr {$east - round($spare_mouth_inside * $dbu)}] $bottom [expr {$east + round($spare_mouth_outside * $dbu)}] $top
}]
source [file join [file dirname [info script]] .. spares.tcl]
insert_spares $spare_pitch $spare_reach $spare_dense_reach $spare_dense_units $spare_halo 0 $::env(RESULTS_DIR)/3_place_spares.csv
global_connect

foreach inst [dict values $write_data] {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# The register keeps the sites that legalization gave it.
set reach 0
dict for {bit inst} $write_data {
  $inst setPlacementStatus FIRM
  lassign [[$inst findITerm Q] getAvgXY] found x y
  foreach pin [dict get $data_pins $bit] {
    lassign [$pin getAvgXY] found pin_x pin_y
    set reach [expr {max($reach, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
}
puts [format "write data: legalized, longest route %.1f um from a flop's output" [expr {$reach / $dbu}]]

# SAVE
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $reports/3_place_hold.rpt
report_design_area > $reports/3_place_area.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# GLOBAL ROUTE
# Metal2 and Metal3 give up most of their tracks to pin access and the cells' own wiring,
# which keeps the later detailed route short; the layers above lose a little.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
set report [open $reports/3_place_congestion.rpt]
puts "judge: [regexp -all {congestion:[0-9]+} [read $report]] gcell edges over capacity"
close $report
write_guides $::env(RESULTS_DIR)/3_place.guide
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/3_place_groute_setup.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3

# PATHS THAT JUDGE THE FLOORPLAN
set srams [get_cells *u_macro]
set groups [list \
  "hub to tile ports" [list -to [get_pins u_tile*/cp_*]] \
  "tile ports to hub" [list -from [get_pins u_tile*/cp_*]] \
  "feature store to tile 0" [list -to [get_pins u_tile0/fwd_in_*]] \
  "SRAM reads" [list -from $srams] \
  "SRAM inputs" [list -to $srams]]
foreach {title arguments} $groups {
  foreach path [find_timing_paths -path_delay max {*}$arguments -group_path_count 1] {
    puts [format "judge: %s, slack %.3f ns, %s to %s" $title [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

