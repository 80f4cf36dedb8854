# ARGUMENTS
# Words are key=value; lists are blank-separated inside one word.
array set option {macro_libs {} macro_lefs {} blackboxes {} dont_use {} resets {} clock_gate {} threads 8 effort medium seed 0}
set option(hierarchy) flat
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: '$word' is not key=value"
  }
  set option($key) $value
}
foreach key {top files sdc out lib tech_lef cell_lef} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
set top $option(top)
set out $option(out)
file mkdir $out

# LIBRARIES
# The first Liberty file sets the units, so the cells come before the macros.
set_thread_count $option(threads)
read_liberty {*}$option(lib)
foreach lib $option(macro_libs) {
  read_liberty $lib
}
read_lef -tech $option(tech_lef)
read_lef -library $option(cell_lef)
foreach lef $option(macro_lefs) {
  read_lef -library $lef
}
if {[llength $option(dont_use)]} {
  set_dont_use $option(dont_use)
}

# DESIGN
set sources {}
foreach pattern $option(files) {
  lappend sources {*}[lsort [glob $pattern]]
}
foreach box $option(blackboxes) {
  read_rtl -blackbox $box
}

# The flow's netlist is flat. hierarchy=kept keeps every module for a cell count by module,
# with logic still optimised across the borders so that the total stays near the flat one.
switch -- $option(hierarchy) {
  flat {}
  kept {
    set_keep_hierarchy -all -across
  }
  default {
    error "synth.tcl: hierarchy=$option(hierarchy) is neither flat nor kept"
  }
}
read_rtl -top $top {*}$sources
if {[llength $option(resets)]} {
  set_reset_inputs $option(resets)
}

# REGISTERS
# Registers keep their names and polarity and none is merged away, so that the equivalence
# check and sign-off's RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)
if {$option(clock_gate) ne ""} {
  set gates [get_cells -hierarchical -filter "ref_name == $option(clock_gate)"]
  puts "synth.tcl: [llength $gates] instances of $option(clock_gate) kept"
  if {[llength $gates]} {
    set_dont_touch $gates
  }
}

# BUILD
# Seed 0 is the tool's own default, so the flow's netlist does not change with the word.
synthesize -effort $option(effort) -seed $option(seed) -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
