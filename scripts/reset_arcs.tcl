# RESET ARC GROUPS
# Each group passes the set or clear pins of named registers or of every register of a clock,
# and ends at a clock's registers or at the SRAMs under a pattern.
set reset_arc_groups {
  "core_in_reset > cfg_clk" {cells u_regs.core_in_reset*} {clock cfg_clk}
  "clk clears > cfg_clk" {clock clk} {clock cfg_clk}
  "request > clk" {cells u_axil.request$*} {clock clk}
  "cfg_clk clears > clk" {clock cfg_clk} {clock clk}
  "sram controls > srams" {cells {u_feature_store.macro_enable* u_feature_store.macro_write$*}} {srams u_feature_store.*}
  "clk clears > srams" {clock clk} {srams u_feature_store.*}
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
# Returns the number of faults. A group that finds no path fails unless the mode's constants
# hold every one of its set and clear pins.
proc report_reset_arcs {paths} {
  set faults 0
  if {$::sta_preset_clear_arcs_enabled} {
    note "set and clear arcs on"
  } else {
    note "set and clear arcs off"
    incr faults
  }

  foreach {name starts ends} $::reset_arc_groups {
    lassign $starts start_kind patterns
    if {$start_kind eq "cells"} {
      set cells [get_cells -quiet $patterns]
    } else {
      set cells [all_registers -clock $patterns -cells]
    }
    set through [set_clear_pins $cells]
    lassign $ends end_kind pattern
    if {$end_kind eq "clock"} {
      set to [capture_pins $pattern]
    } else {
      set to [get_cells -quiet $pattern -filter "ref_name =~ RM_IHPSG13_*"]
    }
    if {![llength $cells] || [llength $through] < ($start_kind eq "cells" ? [llength $cells] : 1) || ![llength $to]} {
      note [format "reset arc %-24s %d registers, %d set or clear pins, %d ends" $name [llength $cells] [llength $through] [llength $to]]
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
        if {$free} {
          note [format "reset arc %-24s %-5s no path, %d of %d set or clear pins free" $name $check $free [llength $through]]
          incr faults
        } else {
          note [format "reset arc %-24s %-5s held, %d set or clear pins constant" $name $check [llength $through]]
        }
        continue
      }
      set path [lindex $found 0]
      set slack [get_property $path slack]
      note [format "reset arc %-24s %-5s %8.3f ns  %s > %s  via %s" $name $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [set_clear_via $path]]
      if {$slack < 0} {
        incr faults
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
