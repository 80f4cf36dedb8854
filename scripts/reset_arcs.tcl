# RESET ARC GROUPS
# Each group passes the set or clear pins of every register of its clocks and ends at another
# domain's registers, at the feature store's macros, which keep their words through a core
# reset, or at the stream and AXI4-Lite outputs. These ends see the reset's assertion, so
# every path there must meet timing, and the design is meant to have none. The last group ends
# at registers of the reset's own domain: those are cleared at the same edge, or hold data that
# is written again before it is read, so its slack is shown and not judged, but it must find a
# path, which shows that the arcs are on.
set reset_arc_groups {
  "clk clears > cfg_clk" clk {clock cfg_clk} judged
  "cfg_clk clears > clk" cfg_clk {clock clk} judged
  "clk clears > feature store" clk {srams u_feature_store.*} judged
  "clears > stream and AXI4-Lite" {clk cfg_clk} {ports {s_axis_pix_tready m_axis_det_* s_axil_*}} judged
  "clk clears > clk" clk {clock clk} shown
}

proc set_clear_edges {cell} {
  set edges {}
  foreach edge [get_timing_edges -of_objects $cell] {
    if {[$edge role] eq "Reg Set/Clr"} {
      lappend edges $edge
    }
  }
  return $edges
}

# Set and clear pin names by library cell.
set set_clear_by_cell {}
proc set_clear_names {cell} {
  set ref [get_property $cell ref_name]
  if {![dict exists $::set_clear_by_cell $ref]} {
    dict set ::set_clear_by_cell $ref [lmap edge [set_clear_edges $cell] { get_property [$edge from_pin] lib_pin_name }]
  }
  return [dict get $::set_clear_by_cell $ref]
}

proc set_clear_pins {cells} {
  set members {}
  foreach cell $cells {
    foreach name [set_clear_names $cell] {
      dict lappend members $name $cell
    }
  }
  set pins {}
  dict for {name group} $members {
    lappend pins {*}[get_pins -of_objects $group -filter "lib_pin_name == $name"]
  }
  return $pins
}

# The scan inputs are left out, because a register's neighbour on the chain takes its Q there
# whatever the mode, and so are the set and clear pins, whose checks are recovery and removal.
proc capture_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {SCD SCE} && $name ni [set_clear_names [$pin instance]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The set or clear pin that a path passes on its way, or nothing. A path that ends at one
# passes none.
proc set_clear_via {path_end} {
  foreach pin [lrange [[$path_end path] pins] 1 end-1] {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] in [set_clear_names [$pin instance]]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# RESET ARCS
# Returns the number of faults: a judged path with negative slack, or a shown group without a
# path while its set and clear pins are free.
proc report_reset_arcs {paths} {
  set faults 0
  if {$::sta_preset_clear_arcs_enabled} {
    note "set and clear arcs on"
  } else {
    note "set and clear arcs off"
    incr faults
  }

  foreach {name clocks ends judgement} $::reset_arc_groups {
    set cells [all_registers -clock $clocks -cells]
    set through [set_clear_pins $cells]
    lassign $ends end_kind pattern
    if {$end_kind eq "clock"} {
      set to [capture_pins $pattern]
    } elseif {$end_kind eq "ports"} {
      set to [get_ports -quiet $pattern -filter "direction == output"]
    } else {
      set to [get_cells -quiet $pattern -filter "ref_name =~ RM_IHPSG13_*"]
    }
    if {![llength $cells] || ![llength $through] || ![llength $to]} {
      note [format "reset arc %-30s %d registers, %d set or clear pins, %d ends" $name [llength $cells] [llength $through] [llength $to]]
      incr faults
      continue
    }
    set free 0
    foreach pin $through {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        incr free
      }
    }

    foreach side {max min} check {setup hold} {
      set found [find_timing_paths -through $through -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $found]} {
        if {!$free} {
          note [format "reset arc %-30s %-5s held, %d set or clear pins constant" $name $check [llength $through]]
        } elseif {$judgement eq "judged"} {
          note [format "reset arc %-30s %-5s none" $name $check]
        } else {
          note [format "reset arc %-30s %-5s no path, %d of %d set or clear pins free" $name $check $free [llength $through]]
          incr faults
        }
        continue
      }
      set path [lindex $found 0]
      set slack [get_property $path slack]
      set line [format "reset arc %-30s %-5s %8.3f ns  %s > %s  via %s" $name $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [set_clear_via $path]]
      if {$judgement eq "judged"} {
        note $line
        if {$slack < 0} {
          incr faults
        }
      } else {
        note "$line, not judged"
      }
      puts $paths "# reset arc $name $check"
      with_output_to_variable text { report_checks -through $through -to $to -path_delay $side -format full_clock -digits 3 }
      puts $paths $text
    }
  }

  # The reset ports are bounded as wires to their synchronisers' first stages. A path from
  # them through a set or clear pin would take that bound into the logic.
  set ports [get_ports -quiet {rst_n cfg_rst_n}]
  if {[llength $ports] != 2} {
    note "reset ports: [llength $ports] of rst_n and cfg_rst_n"
    return [incr faults]
  }
  set past 0
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set via [set_clear_via $path]
    if {$via ne ""} {
      incr past
      note "reset ports pass a set or clear pin: [get_full_name [get_property $path startpoint]] > [get_full_name [get_property $path endpoint]] via $via"
    }
  }
  if {$past} {
    incr faults
  } else {
    note "reset ports reach no set or clear pin"
  }
  return $faults
}
