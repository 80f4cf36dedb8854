foreach lib $::env(GROUPS_LIBS) {
  read_liberty $lib
}
read_db $::env(GROUPS_ODB)
set block [ord::get_db_block]

# PORT GROUPS
set port_groups {
  chain {fwd_in_valid fwd_in_kind fwd_in_data* fwd_out_ready ret_in_valid ret_in_data* ret_out_ready}
  scan {scan_in*}
  corner {cp_*}
  control {rst_n scan_en}
}
proc port_group {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

# CLOCK NETS
# A register is gated when the first cell that is no buffer, walking back from its clock pin,
# is a clock gate.
proc clock_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return gate
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "tile groups: clock net [$net getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# HOLD CELLS
# A hold cell serves the first group, in the order of port_groups, among the ports that start
# its paths. One that only registers start is internal.
proc hold_group {inst} {
  set pin [get_pins [$inst getName]/A]
  set groups {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
      lappend groups [port_group $name]
    }
  }
  foreach group {chain scan corner control other} {
    if {$group in $groups} {
      return $group
    }
  }
  return internal
}

# INSTANCES
set table [open $::env(GROUPS_OUT) w]
puts $table "instance\tcell\tarea_um2\tgroup"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match FILLER_* $name] || [string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]} {
    set group fill
  } elseif {[string match spare_* $name]} {
    set group spares
  } elseif {[regexp {^hold} $name] || [string match sg13g2_dlygate* $cell]} {
    set group "hold [hold_group $inst]"
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set group "clock gates"
  } elseif {[regexp {^sg13g2_s?dfrbp} $cell]} {
    set clock [[$inst findITerm CLK] getNet]
    set group [expr {[clock_source $clock] eq "gate" ? "registers gated" : "registers ungated"}]
  } elseif {[string match sg13g2_antenna* $cell]} {
    set group "antenna diodes"
  } elseif {[string match scan_enable_buffer_* $name]} {
    set group "scan enable tree"
  } else {
    set group logic
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set group "clock tree"
      }
    }
    if {$group eq "logic" && [regexp {^(rebuffer|fanout|input|output|split|place|wire|max_)} $name]} {
      set group "layout buffers"
    }
  }
  puts $table "$name\t$cell\t$area\t$group"
}
close $table
