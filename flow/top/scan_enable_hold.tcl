source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sinks [concat [get_pins -hierarchical */SCE] [get_pins u_tile*/scan_en]]

# Worst hold slack from the port to the tree's loads over both corners.
proc enable_hold {sinks} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -from [get_ports scan_en] -to $sinks -corner $corner -path_delay min -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# SCAN ENABLE HOLD
# Shift times the enable against both clocks. Launched at the mean clock arrival of the
# configuration registers, it reached core registers before their clock, whose tree is
# about 1.7 ns longer at the slow corner, and missed hold by 0.25 ns. Delay cells go in
# at the port, behind one strong buffer for the wire to the tree's first level, until every
# load has 0.2 ns of hold at both corners. With 0.1 ns here, 0.05 ns were left once routed.
set hold_margin 0.20
set before [enable_hold $sinks]
set delays 0
if {$before < $hold_margin} {
  set port [$block findBTerm scan_en]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[[$block getCoreArea] xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$port getNet] getName] -location $location -buffer_name scan_enable_drive
  estimate_parasitics -placement
  while {[enable_hold $sinks] < $hold_margin} {
    if {[incr delays] > 6} {
      error "scan_en hold: [enable_hold $sinks] ns after 6 delay cells"
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$port getNet] getName] -location $location -buffer_name scan_enable_delay
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells {scan_enable_drive* scan_enable_delay*}]
  detailed_placement
  check_placement -verbose
}
puts [format "scan_en hold: %.3f ns before, %.3f ns after %d delay cells" $before [enable_hold $sinks] $delays]

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb
