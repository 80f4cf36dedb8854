foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(HOLD_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /
read_sdc $::env(HOLD_SDC)

# CELLS THAT GO
# The skid entry loses its whole multiplexer and the out entry its feedback one.
set going {}
set table [open $::env(HOLD_CELLS)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] inst cell area role bit
  if {$role eq "skid multiplexer"} {
    dict set going $inst skid
  } elseif {$role eq "out feedback multiplexer"} {
    dict set going $inst out
  }
}
close $table

# FORWARD DATA BRANCHES
# Each input bit to its skid and out register: the shortest path at this corner, the delay of
# the cells on it that go, and the hold cells it already carries.
set arcs {}
set table [open $::env(HOLD_OUT) w]
puts $table "port\tentry\tslack_ns\tgoing_ns\tgoing_cells\tinverter_ns\thold_cells\thold_ns\tdelay_cells\tdelay_ns"
foreach port [get_ports {fwd_in_data[*] fwd_in_kind}] {
  set name [get_full_name $port]
  if {$name eq "fwd_in_kind"} {
    set bit 154
  } else {
    regexp {\[(\d+)\]} $name -> bit
  }
  foreach entry {skid out} {
    set end [get_pins "u_fwd_buffer.${entry}_data\\\[$bit\\\]\$_DFFE_PP_/D"]
    set path [lindex [find_timing_paths -from $port -to $end -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      error "forward hold: no path from $name to the $entry register"
    }
    set going_ns 0.0
    set going_cells 0
    set inverter_ns 0.0
    set hold_cells 0
    set hold_ns 0.0
    set delay_cells 0
    set delay_ns 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set arc [expr {$arrival - $previous}]
        set inst [string map {\\ ""} [get_full_name [$pin instance]]]
        set cell [get_property [$pin instance] ref_name]
        if {[dict exists $going $inst] && [dict get $going $inst] eq $entry} {
          incr going_cells
          set going_ns [expr {$going_ns + $arc}]
          if {[string match sg13g2_inv_* $cell]} {
            set inverter_ns [expr {$inverter_ns + $arc}]
          }
        } elseif {[regexp {^hold} $inst] || [string match sg13g2_dlygate* $cell]} {
          incr hold_cells
          lassign [expr {[dict exists $arcs $cell] ? [dict get $arcs $cell] : {0 0.0}}] count total
          dict set arcs $cell [list [incr count] [expr {$total + $arc}]]
          set hold_ns [expr {$hold_ns + $arc}]
          if {$cell eq $::env(HOLD_CELL)} {
            incr delay_cells
            set delay_ns [expr {$delay_ns + $arc}]
          }
        }
      }
      set previous $arrival
    }
    if {!$going_cells} {
      error "forward hold: no cell that goes on the path from $name to the $entry register"
    }
    puts $table [join [list $name $entry [format %.4f [get_property $path slack]] [format %.4f $going_ns] $going_cells \
      [format %.4f $inverter_ns] $hold_cells [format %.4f $hold_ns] $delay_cells [format %.4f $delay_ns]] \t]
  }
}
close $table

# HOLD CELL DELAYS
# Mean delay of each cell that the route stage's hold repair tries, on these paths.
set table [open $::env(HOLD_DELAYS) w]
puts $table "cell\tcount\tdelay_ns\tarea_um2"
foreach master $::env(HOLD_REPAIR_CELLS) {
  if {![dict exists $arcs $master]} {
    error "forward hold: no $master on the forward data branches"
  }
  lassign [dict get $arcs $master] count total
  set lib_master [[ord::get_db] findMaster $master]
  set area [expr {[$lib_master getWidth] * [$lib_master getHeight] / 1e6}]
  puts $table [join [list $master $count [format %.4f [expr {$total / $count}]] $area] \t]
}
close $table

# WHOLE TILE
report_worst_slack -min -digits 4
