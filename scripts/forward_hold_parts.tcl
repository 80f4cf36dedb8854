# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set corner fast
if {$::env(PARTS_CORNERS) eq "flow"} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB_FILES)
  read_liberty -corner fast $::env(FAST_LIB_FILES)
} else {
  read_liberty $::env(FAST_LIB_FILES)
}
if {[string match *.odb $::env(PARTS_LAYOUT)]} {
  read_db $::env(PARTS_LAYOUT)
} else {
  read_def $::env(PARTS_LAYOUT)
}

# PARASITICS AND CONSTRAINTS
# A stage's own view estimates its wires as the stage did, and reads the constraints with
# scan_en free, as the flow does. A sign-off view reads sign-off's parasitics and constraints.
if {[info exists ::env(PARTS_SPEF)] && $::env(PARTS_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PARTS_SPEF)] 1]
  read_spef $::env(PARTS_SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $::env(PARTS_SDC)
} else {
  set ::scan_enable_free 1
  set ::clock_tree_built 1
  read_sdc $::env(PARTS_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics $::env(PARTS_ESTIMATE)
}
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set corner_args [expr {$::env(PARTS_CORNERS) eq "flow" ? "-corner fast" : ""}]
set mean [mean_clock_arrival clk {*}[expr {$::env(PARTS_CORNERS) eq "flow" ? "fast" : ""}]]

# BRANCH PARTS
# Each input bit to its skid and out register, on its shortest path, read from the timer's
# own report: the launch reference, the input delay, every cell of the data path, the capture
# clock at the register, the uncertainty, pessimism removal and the library's hold time.
set ends {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^u_fwd_buffer\.(skid|out)_data\\?\[(\d+)\\?\]} [get_full_name $cell] -> entry bit]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict set ends $entry $bit $pin
      }
    }
  }
}
set table [open $::env(PARTS_OUT) w]
puts $table [join {port entry slack_ns mean_ns launch_ns input_ns capture_ns uncertainty_ns crpr_ns library_ns \
  data_ns hold_ns hold_cells other_cells} \t]
foreach port [get_ports {fwd_in_data[*] fwd_in_kind}] {
  set name [get_full_name $port]
  set bit 154
  regexp {\[(\d+)\]} $name -> bit
  foreach entry {skid out} {
    if {![dict exists $ends $entry $bit]} {
      error "forward hold parts: no $entry register for bit $bit"
    }
    set end [dict get $ends $entry $bit]
    with_output_to_variable text [list report_checks {*}$corner_args -path_delay min -from $port -to $end \
      -format full_clock_expanded -digits 4]
    set lines [split $text \n]
    set side launch
    set launch ""
    set input ""
    set capture ""
    set values {}
    set hold_cells {}
    set other_cells {}
    set hold_ns 0.0
    set data_ns 0.0
    set last_clock_time ""
    foreach line $lines {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay} $line -> delta time]} {
        set launch $last_clock_time
        set input $delta
        set side data
      } elseif {$side eq "data" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} $line -> delta time inst cell]} {
        if {[regexp {^hold} $inst] || [string match sg13g2_dlygate* $cell]} {
          lappend hold_cells "$inst:$cell:$delta"
          set hold_ns [expr {$hold_ns + $delta}]
        } elseif {![string match "*$entry\\_data*" $inst]} {
          lappend other_cells "$inst:$cell:$delta"
        }
      } elseif {$side eq "data" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
        set data_ns $time
        set side capture
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+\S+/\S+\s+\(} $line -> delta time]} {
        set last_clock_time $time
      } elseif {$side eq "capture" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delta time]} {
        set capture $last_clock_time
        dict set values uncertainty $delta
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delta time]} {
        dict set values crpr $delta
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> delta time]} {
        dict set values library $delta
      } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
        dict set values slack $slack
      }
    }
    foreach key {uncertainty crpr library slack} {
      if {![dict exists $values $key]} {
        error "forward hold parts: no $key in the report of $name to the $entry register\n$text"
      }
    }
    if {$launch eq "" || $input eq "" || $capture eq ""} {
      error "forward hold parts: launch, input or capture not read for $name to the $entry register"
    }
    puts $table [join [list $name $entry [dict get $values slack] [format %.4f $mean] $launch $input \
      $capture [dict get $values uncertainty] [dict get $values crpr] [dict get $values library] $data_ns \
      [format %.4f $hold_ns] [join $hold_cells ,] [join $other_cells ,]] \t]
  }
}
close $table
puts "forward hold parts: [expr {2 * [llength [get_ports {fwd_in_data[*] fwd_in_kind}]]}] branches in $::env(PARTS_OUT)"
