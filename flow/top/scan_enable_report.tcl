source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# SCAN ENABLE TREE
# Shift holds scan_en high. For this report it is freed and given a zero input delay, and
# both clocks share the shift period, so every arrival counts from the same edge.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set sinks [concat [get_pins -hierarchical */SCE] [get_pins u_tile*/scan_en]]
set report $::env(SCAN_ENABLE_REPORT)
set out [open $report w]
foreach corner {slow fast} {
  set latest 0.0
  set earliest 1e9
  set count 0
  foreach delay {max min} {
    set file $report.$corner.$delay
    report_checks -corner $corner -path_delay $delay -from [get_ports scan_en] -to $sinks -format end \
      -group_path_count 100000 -endpoint_path_count 1 > $file
    set text [open $file]
    foreach line [split [read $text] \n] {
      if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} continue
      if {$delay eq "max"} {
        set latest [expr {max($latest, $arrival)}]
        incr count
      } else {
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    close $text
  }
  if {$count != [llength $sinks]} {
    error "scan_en tree: $count of [llength $sinks] loads reported at the $corner corner"
  }
  puts $out [format "scan_en tree, scan_shift, %s corner: %d loads, insertion %.3f ns, earliest %.3f ns, skew %.3f ns" \
    $corner $count $latest $earliest [expr {$latest - $earliest}]]
}
close $out
