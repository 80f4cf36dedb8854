set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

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
note "tile view $::env(FLAT_TILE_LIB)"

# ANNOTATION
# A net that nothing loads is never routed, so no extraction holds it (unused SRAM outputs,
# input ports and tile outputs). Their drivers are counted apart. Every other driver without
# parasitics, and every one with parasitics in part, is a fault.
proc check_annotation {level} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set drivers {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set drivers $section {}
      dict set expected $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend drivers $section $name
    } elseif {[string trim $line] ne ""} {
      error "flat timing: unparsed annotation line '$line'"
    }
  }
  foreach section {unannotated "partially unannotated"} {
    if {![dict exists $drivers $section] || [llength [dict get $drivers $section]] != [dict get $expected $section]} {
      error "flat timing: the $section drivers of the $level are not listed"
    }
  }

  set unloaded {sram 0 tile 0 port 0 cell 0}
  set bare {}
  foreach name [dict get $drivers unannotated] {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set cell [$driver instance]
      set kind cell
      if {[get_property $cell is_memory]} {
        set kind sram
      } elseif {[get_property $cell ref_name] eq "allier_tile"} {
        set kind tile
      }
    } else {
      set driver [get_ports -quiet $name]
      set kind port
    }
    if {![llength $driver]} {
      error "flat timing: no pin or port $name"
    }
    set loads 0
    # A spare's output is on no net, which the query gives as NULL.
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && $net ne "NULL"} {
      with_output_to_variable text { report_net $net }
      if {![regexp {Number of loads: (\d+)} $text -> loads]} {
        error "flat timing: no load count for $name"
      }
    }
    if {$loads} {
      lappend bare $name
    } else {
      dict incr unloaded $kind
    }
  }
  set partial [dict get $drivers "partially unannotated"]
  note [format "parasitics %-4s %d loaded nets without, %d in part; %d unloaded (%d SRAM, %d tile, %d port, %d cell)" \
    $level [llength $bare] [llength $partial] [expr [join [dict values $unloaded] +]] {*}[dict values $unloaded]]
  foreach name [concat $bare $partial] {
    note "no parasitics in the $level on $name"
  }
  return [expr {[llength $bare] + [llength $partial]}]
}

# EACH LEVEL ALONE
# A net through a tile's port takes its parasitics from both files. Linked flat, a net that
# one file lacks still counts as annotated by the other, so each level is first linked and
# annotated alone, the top with the tile's Liberty view.
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_LIB)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design allier_top
read_spef $::env(FLAT_TOP_SPEF)
set missing [check_annotation top]

read_verilog $::env(FLAT_TILE_NETLIST)
link_design allier_tile
read_spef $::env(FLAT_TILE_SPEF)
incr missing [check_annotation tile]

# FLAT DESIGN
# No LEF is read, so the cells link from Liberty. Each tile now links to its routed netlist,
# since a module wins over the Liberty cell of the same name.
link_design allier_top
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "flat timing: $tile did not link to the tile's netlist"
  }
}

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics
incr missing [check_annotation flat]

# CONSTRAINTS
# The top's SDC counts its port budgets from the mean arrival of the built tree, which here
# takes in the tiles' registers as well. The SPEF is read again because the SDC sets loads.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# WHOLE DESIGN
# The worst path of each check is placed by its ends: inside a tile, from one tile to
# another, between a tile and the top, or in the top alone.
proc place {pin} {
  if {[regexp {^(u_tile[0-3])/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}

set failed 0
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set found [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set where "no path"
  if {[llength $found]} {
    set path [lindex $found 0]
    set from [place [get_property $path startpoint]]
    set to [place [get_property $path endpoint]]
    set where [expr {$from eq $to ? ($from eq "top" ? "top" : "inside $from") : "$from > $to"}]
    append where "  [get_full_name [get_property $path startpoint]] > [get_full_name [get_property $path endpoint]]"
  }
  note [format "%-6s wns %8.3f ns  tns %10.3f ns  %s" $check $worst $total $where]
  if {$worst < 0} {
    incr failed
  }
}

# PATH GROUPS
# Worst setup and hold path of each group, with its ends. Between neighbouring tiles, the
# forward chain, the return chain, and every path either way (scan and readies too). Within
# each tile, and between each tile and the hub.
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
  lappend groups "hub > $tile" $hub {} $cells "$tile > hub" $cells {} $hub "$tile inside" $cells {} $cells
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
# registers by tile and the top's apart. SRAMs and clock gates are left out. Without LEF no
# cell is a macro, so the SRAMs are known by the memory group of their Liberty.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "flat timing: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_memory]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  dict set clock_pins [get_full_name $cell] $pin
}

if {[info exists ::env(FLAT_ARRIVALS)]} {
  set arrivals [open $::env(FLAT_ARRIVALS) w]
  foreach pin [dict values $clock_pins] {
    set name [get_full_name $pin]
    set group top
    if {[regexp {^(u_tile[0-3])/} $name -> tile]} {
      set group $tile
    }
    puts $arrivals "$group\t$name\t[clock_arrival $pin]"
  }
  close $arrivals
}

# TILE CLOCKS
# Each tile's clock pin, and the mean over its chain registers: those whose D or SCD is reached
# from a chain or scan input, and those that launch a chain or scan output. The cones are
# traced from the port nets inside the tile, because the hierarchical pin of an output that
# leads nowhere at the top (u_tile3's forward chain) has no fanin. All arcs are followed, so
# that the count does not depend on the mode's case analysis.
# Note that the arrival of a hierarchical pin is that of its driver in the top, so the top's
# wire into the tile counts in the register mean alone.
set chain_inputs {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready scan_in[*]}
set chain_outputs {fwd_in_ready fwd_out_valid fwd_out_kind fwd_out_data[*] ret_in_ready ret_out_valid ret_out_data[*] scan_out[*]}

proc port_pins {tile ports direction} {
  set pins {}
  foreach port $ports {
    set nets [get_nets -quiet $tile/$port]
    set found {}
    if {[llength $nets]} {
      set found [get_pins -quiet -of_objects $nets -filter "direction == $direction"]
    }
    if {![llength $found]} {
      error "flat timing: no $direction pin on the net $tile/$port"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc chain_register {pin} {
  set cell [get_full_name [$pin instance]]
  if {![dict exists $::clock_pins $cell]} {
    error "flat timing: [get_full_name $pin] is on the chain but not on a rising-edge register of clk"
  }
  return $cell
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

set table [open $::env(FLAT_TILE_CLOCKS) w]
puts $table "tile\tpin\tfrom_inputs\tto_outputs\tregisters\tmean"
foreach tile $tiles {
  set from_inputs {}
  foreach pin [get_fanout -from [port_pins $tile $chain_inputs input] -endpoints_only -flat -trace_arcs all] {
    if {[get_property $pin lib_pin_name] in {D SCD}} {
      dict set from_inputs [chain_register $pin] 1
    }
  }
  set to_outputs {}
  foreach pin [get_fanin -to [port_pins $tile $chain_outputs output] -startpoints_only -flat -trace_arcs all] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
      dict set to_outputs [chain_register $pin] 1
    }
  }

  set registers [dict merge $from_inputs $to_outputs]
  if {![dict size $from_inputs] || ![dict size $to_outputs]} {
    error "flat timing: $tile has [dict size $from_inputs] registers after its chain inputs and [dict size $to_outputs] before its outputs"
  }
  set sum 0.0
  foreach cell [dict keys $registers] {
    set sum [expr {$sum + [clock_arrival [dict get $clock_pins $cell]]}]
  }
  puts $table [join [list $tile [format %.6f [clock_arrival [get_pins $tile/clk]]] [dict size $from_inputs] [dict size $to_outputs] \
    [dict size $registers] [format %.6f [expr {$sum / [dict size $registers]}]]] "\t"]
}
close $table

# LAUNCH REGISTERS AT THE TOP
# The top's own registers in the fanin of each tile's chain and scan inputs, traced on every
# arc as above. Ports and ties are left out, so a tile that no register of the top reaches
# writes no rows.
set launch [open $::env(FLAT_TILE_LAUNCH) w]
puts $launch "tile\tregister\tarrival"
foreach tile $tiles {
  set registers {}
  foreach pin [get_fanin -to [port_pins $tile $chain_inputs input] -startpoints_only -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $register_clock_pins $name] && ![regexp {^u_tile[0-3]/} $name]} {
      dict set registers [chain_register $pin] 1
    }
  }
  foreach cell [lsort [dict keys $registers]] {
    puts $launch [join [list $tile $cell [format %.6f [clock_arrival [dict get $clock_pins $cell]]]] "\t"]
  }
}
close $launch

# RESET ARCS
# The timer leaves out the arcs from a set or clear pin to Q unless asked, and the figures
# above are taken without them, as in sign-off. Turned on for the whole design, they would
# also time the core reset into the registers that it clears at the same time.
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] reset_arcs.tcl]
set paths [open $::env(FLAT_PATHS) a]
set reset_faults [report_reset_arcs $paths]
close $paths

set faults {}
if {$missing} {
  lappend faults "loaded nets without parasitics"
}
if {$failed} {
  lappend faults "negative slack"
}
if {$reset_faults} {
  lappend faults "reset arcs"
}
if {[llength $faults]} {
  note "FLAT TIMING FAIL: [join $faults {, }]"
} else {
  note "FLAT TIMING PASS"
}
close $report
