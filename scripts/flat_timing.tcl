set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# DESIGN
# No LEF is read, so the cells link from Liberty and each tile from its routed netlist.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design allier_top

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The top's SDC counts its port budgets from the mean arrival of the built tree, which here
# takes in the tiles' registers as well. The SPEF is read again because the SDC sets loads.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# REPORT
set report [open $::env(FLAT_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}
note "flat timing $mode $corner"
note "top netlist $::env(FLAT_TOP_NETLIST)"
note "top parasitics $::env(FLAT_TOP_SPEF)"
note "tile netlist $::env(FLAT_TILE_NETLIST)"
note "tile parasitics $::env(FLAT_TILE_SPEF)"
with_output_to_variable text { report_parasitic_annotation }
foreach line [split $text "\n"] {
  if {[string match "Found *" $line]} {
    note "parasitics: [string range $line 6 end]"
  }
}

# WHOLE DESIGN
set failed 0
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  note [format "%-6s wns %8.3f ns  tns %10.3f ns" $check $worst $total]
  if {$worst < 0} {
    incr failed
  }
}

# PATH GROUPS
# Worst setup and hold path of each group, with its ends. Between neighbouring tiles, the
# forward chain, the return chain, and every path either way (scan and readies too).
proc outputs {pattern} {
  get_pins $pattern -filter "direction == output"
}
set srams [get_cells * -filter "ref_name =~ RM_IHPSG13_*"]
set hub [get_cells u_hub.*]
set groups {}
for {set index 0} {$index < 3} {incr index} {
  set west u_tile$index
  set east u_tile[expr {$index + 1}]
  lappend groups "$west > $east fwd_out" {} [outputs $west/fwd_out_*] [get_cells $east/*]
  lappend groups "$east > $west ret_out" {} [outputs $east/ret_out_*] [get_cells $west/*]
  lappend groups "$west > $east all" [get_cells $west/*] {} [get_cells $east/*]
  lappend groups "$east > $west all" [get_cells $east/*] {} [get_cells $west/*]
}
foreach tile $tiles {
  set cells [get_cells $tile/*]
  lappend groups "hub > $tile" $hub {} $cells "$tile > hub" $cells {} $hub
}
lappend groups "sram > any" $srams {} {} "any > sram" {} {} $srams

set paths [open $::env(FLAT_PATHS) w]
foreach {name from through to} $groups {
  set ends {}
  foreach option {-from -through -to} objects [list $from $through $to] {
    if {[llength $objects]} {
      lappend ends $option $objects
    }
  }
  foreach side {max min} check {setup hold} {
    set found [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      note [format "%-28s %-5s no path" $name $check]
      continue
    }
    set path [lindex $found 0]
    note [format "%-28s %-5s %8.3f ns  %s > %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $paths "# $name $check"
    with_output_to_variable text { report_checks {*}$ends -path_delay $side -format full_clock -digits 3 }
    puts $paths $text
  }
}
close $paths

# CLOCK ARRIVALS
# The latency of every rising-edge register of clk, midway between early and late, tiles'
# registers by tile and the top's apart. Macros and clock gates are left out.
if {[info exists ::env(FLAT_ARRIVALS)]} {
  set arrivals [open $::env(FLAT_ARRIVALS) w]
  set head "(clk ^) r "
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set name [get_full_name $pin]
    set group top
    if {[regexp {^(u_tile[0-3])/} $name -> tile]} {
      set group $tile
    }
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "flat timing: no arrival of clk at $name"
    }
    puts $arrivals "$group\t$name\t[expr {($early + $late) / 2}]"
  }
  close $arrivals
}

if {$failed} {
  note "FLAT TIMING FAIL: negative slack"
} else {
  note "FLAT TIMING PASS"
}
close $report
