foreach lib $::env(FORWARD_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(FORWARD_DEF)
set block [ord::get_db_block]

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc plain {inst} {
  string map {\\ ""} [$inst getName]
}

proc is_register {inst} {
  regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]
}

proc is_hold {inst} {
  expr {[regexp {^hold} [plain $inst]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

proc is_layout_buffer {inst} {
  regexp {^(rebuffer|fanout|input|output|split|place|wire|max_|load_slew)} [plain $inst]
}

# DATA REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_fwd_buffer\.(out|skid)_data\[(\d+)\]} [plain $inst] -> entry bit]} {
    dict set registers $inst [list $entry $bit]
  }
}
if {[dict size $registers] != 310} {
  error "forward buffer cells: [dict size $registers] data registers, 310 expected"
}

# MULTIPLEXERS
# The cells of a bit's multiplexer drive nothing but the next cell of the same bit. The walk
# goes back from D past the hold cells and stops at registers, layout buffers and shared nets.
# On the out entry a cell that reads a skid register is the select multiplexer, which stays.
set roles {}
dict for {register where} $registers {
  lassign $where entry bit
  set inst [driver [[$register findITerm D] getNet]]
  while {$inst ne "" && [is_hold $inst]} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  set queue [list $inst]
  set cone {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {$inst eq "" || [is_register $inst] || [is_hold $inst] || [is_layout_buffer $inst] || $inst in $cone} {
      continue
    }
    if {[llength [sinks [output_net $inst]]] != 1} {
      continue
    }
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [driver [$iterm getNet]]
      }
    }
  }
  if {![llength $cone]} {
    error "forward buffer cells: no multiplexer before [plain $register]"
  }
  foreach inst $cone {
    set role "$entry feedback"
    if {$entry eq "skid"} {
      set role "skid multiplexer"
    } else {
      foreach iterm [$inst getITerms] {
        set source [driver [$iterm getNet]]
        if {[$iterm isInputSignal] && $source ne "" && [string match u_fwd_buffer.skid_data* [plain $source]]} {
          set role "out select"
        }
      }
    }
    if {$role eq "out feedback"} {
      set role "out feedback multiplexer"
    } elseif {$role eq "out select"} {
      set role "out select multiplexer"
    }
    dict set roles $inst [list $role $bit]
  }
}

# SELECT BUFFERS
# Buffers and inverters whose every sink is a multiplexer that goes, or another such buffer.
set going {}
dict for {inst value} $roles {
  if {[lindex $value 0] ne "out select multiplexer"} {
    dict set going $inst 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $going $inst] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [is_hold $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set all 1
    set any 0
    foreach iterm [sinks $net] {
      set any 1
      if {![dict exists $going [$iterm getInst]]} {
        set all 0
        break
      }
    }
    if {$any && $all} {
      dict set going $inst 1
      dict set roles $inst [list "select buffers" ""]
      set changed 1
    }
  }
}

# FORWARD CLOCK
# The gate and every buffer below it, down to the register clock pins.
set gate [$block findInst u_fwd_gate.u_cell]
if {$gate eq "NULL"} {
  error "forward buffer cells: no u_fwd_gate.u_cell"
}
dict set roles $gate [list "clock gate" ""]
set queue [list [[$gate findITerm GCLK] getNet]]
set clock_sinks 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      dict set roles $inst [list "clock branch" ""]
      lappend queue [output_net $inst]
    } else {
      incr clock_sinks
    }
  }
}

# REGISTERS
dict for {register where} $registers {
  dict set roles $register [list "[lindex $where 0] registers" [lindex $where 1]]
}
foreach name {u_fwd_buffer.out_valid u_fwd_buffer.skid_empty} {
  foreach inst [$block getInsts] {
    if {[string match $name* [plain $inst]]} {
      dict set roles $inst [list "flag registers" ""]
    }
  }
}

set table [open $::env(FORWARD_OUT) w]
puts $table "instance\tcell\tarea_um2\trole\tbit"
dict for {inst value} $roles {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $table "[plain $inst]\t[$master getName]\t$area\t[join $value \t]"
}
close $table
puts "forward clock sinks $clock_sinks"
