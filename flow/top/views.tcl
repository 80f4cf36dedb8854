source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, every view takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
set kind [lindex [split $corner _] 0]
set views $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
read_liberty $::env(VIEW_LIB)

# The kit characterises its SRAMs at -55 C for the fast corner.
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $kind]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_liberty $::env(TILE_VIEWS)/${tile_master}_$corner.lib
read_def $::env(RESULTS_DIR)/6_final.def

# PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and the
# fast one 12% less, as for the tile.
set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $kind]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.$corner.raw.spef
set file [open $views/$design.$corner.raw.spef]
set text [read $file]
close $file
set file [open $views/${design}_$corner.spef w]
puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
close $file
file delete $views/$design.$corner.raw.spef
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The views keep the scan paths, so scan_en is left free as in the flow. The parasitics are
# read again behind the constraints, because these set loads.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# REPORTS
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $reports/6_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/6_${corner}_hold.rpt
report_clock_latency -clock clk -digits 3 > $reports/6_${corner}_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_${corner}_limits.rpt

puts "corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
