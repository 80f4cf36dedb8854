source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/2_3_pdn.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# BANK REGISTERS
# Each bank's registers sit in the pin channel in front of its macro: the read register,
# since the read takes most of the cycle, and the hub's address, enable and write data
# registers, so that the write data crosses into the quadrant once as a broadcast bus and
# not once for each bank. Global placement alone leaves them anywhere on the way to the
# hub, since a register between two wires costs the same all along, so they are set here
# by hand on the three rows nearest the macro, each near its pin, and held there.
set block [ord::get_db_block]
set rows [$block getRows]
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
      if {$inst eq $macro || [[$inst getMaster] getName] ni $scan_masters} continue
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
detailed_placement
check_placement -verbose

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

