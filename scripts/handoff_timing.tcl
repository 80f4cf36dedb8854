# DESIGN
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_spef $::env(TIMING_SPEF)

# The sign-off constraints place their port budgets on the built tree only with this set.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVALS
# Only sign-off's own constraints load the helper that gives these.
if {[info exists ::env(TIMING_ARRIVALS)]} {
  set file [open $::env(TIMING_ARRIVALS) w]
  puts $file "clock\tmean"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $file "$name\t[format %.4f [mean_clock_arrival $name]]"
  }
  close $file
}

# Worst slack of the paths that start or end at a port, or none where no path is constrained.
proc worst_slack {direction port delay} {
  set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$ends eq {}} {
    return none
  }
  set slacks [lmap end $ends { get_property $end slack }]
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

# PORTS
set file [open $::env(TIMING_OUT) w]
puts $file "port\tdirection\tsetup\thold"
foreach port [all_inputs -no_clocks] {
  puts $file "[get_full_name $port]\tinput\t[worst_slack -from $port max]\t[worst_slack -from $port min]"
}
foreach port [all_outputs] {
  puts $file "[get_full_name $port]\toutput\t[worst_slack -to $port max]\t[worst_slack -to $port min]"
}
close $file
puts "ports: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs into $::env(TIMING_OUT)"
