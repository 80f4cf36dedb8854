foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(PATHS_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /
read_sdc $::env(PATHS_SDC)

# PATHS THAT AN EARLIER FORWARD CLOCK WOULD SHORTEN
# The out entry into the output registers, and the head of the buffer into the forward
# decision, the out gates' enables, want_load and fwd_out_valid.
set out_entry [get_cells -quiet u_fwd_buffer.out_data*]
set head_kind [get_cells -quiet u_fwd_buffer.out_data*154*]
set groups [list \
  "out entry to output registers" [list -from $out_entry -to [get_cells -quiet fwd_out_data*]] \
  "head kind onward" [list -from $head_kind] \
  "out gate enables" [list -to [get_pins -quiet u_fwd_buffer.g_gate*.u_out_gate.u_cell/GATE]] \
  "want_load" [list -to [get_cells -quiet *want_load*]] \
  "fwd_out_valid" [list -to [get_cells -quiet fwd_out_valid*]]]
foreach {label arguments} $groups {
  set paths [find_timing_paths -path_delay min {*}$arguments -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "forward paths: no path for $label"
  }
  set slacks [lmap path $paths { get_property $path slack }]
  puts [format "hold %-32s %4d ends, worst %+.3f ns" $label [llength $paths] [tcl::mathfunc::min {*}$slacks]]
}
