set report [open $::env(CASE_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}
note "case $::env(CASE_MODE), set and clear arcs $::env(CASE_ARCS)"

foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_verilog tests/reset_arcs/reset_arcs.v
link_design allier_top
read_sdc tests/reset_arcs/reset_arcs.sdc

# MODES
# func as the top's functional SDC, bypass with test_mode high and the resets free, held as
# scan shift.
switch $::env(CASE_MODE) {
  func {
    set_case_analysis 0 [get_ports test_mode]
  }
  bypass {
    set_case_analysis 1 [get_ports test_mode]
  }
  held {
    set_case_analysis 1 [get_ports {test_mode rst_n cfg_rst_n}]
  }
  default {
    error "reset arcs case: no mode $::env(CASE_MODE)"
  }
}
set sta_preset_clear_arcs_enabled $::env(CASE_ARCS)

source [file join [file dirname [info script]] reset_arcs.tcl]
set paths [open $::env(CASE_PATHS) w]
set faults [report_reset_arcs $paths]
close $paths
if {$faults} {
  note "RESET ARCS FAIL: $faults faults"
} else {
  note "RESET ARCS PASS"
}
close $report
