# ARGUMENTS
array set option {macro_libs {} to {} through {} path_count 400}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "path_report.tcl: '$word' is not key=value"
  }
  set option($key) $value
}
foreach key {top netlist sdc out lib tech_lef cell_lef} {
  if {![info exists option($key)]} {
    error "path_report.tcl: $key= is missing"
  }
}
file mkdir $option(out)

# LIBRARIES
read_liberty {*}$option(lib)
foreach lib $option(macro_libs) {
  read_liberty $lib
}
read_lef -tech $option(tech_lef)
read_lef -library $option(cell_lef)

# NETLIST
# The netlist is timed as synthesis wrote it, by ideal clocks and estimated wires, as in the
# synthesis run's own path report.
read_verilog $option(netlist)
link_design -as_written $option(top)
read_sdc -read_dir /opt/signoff $option(sdc)

# PATHS
if {[llength $option(to)]} {
  set pins [get_pins $option(to)]
  if {![llength $pins]} {
    error "path_report.tcl: no pin matches $option(to)"
  }
  puts "path_report: [llength $pins] pins to"
  report_checks -to $pins -path_count $option(path_count) > $option(out)/to.txt
}
foreach pin $option(through) {
  if {![llength [get_pins $pin]]} {
    error "path_report.tcl: no pin $pin"
  }
  set name [string map {/ _} $pin]
  report_checks -through [get_pins $pin] > $option(out)/through_$name.txt
  report_checks -through [get_pins $pin] -path_count $option(path_count) -format end >> $option(out)/through_$name.txt
}
