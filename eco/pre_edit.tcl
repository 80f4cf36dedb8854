source [file join [file dirname [info script]] .. flow top open.tcl]
source [file join [file dirname [info script]] det_overflow.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_PRE_REPORT) w]
proc say {text} {
  puts $::report $text
  puts "pre-edit: $text"
}

set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc center {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_slack {pin corner delay} {
  set paths [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $delay]
  if {![llength $paths]} {
    return "unconstrained"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc net_slack {name corner delay} {
  set paths [find_timing_paths -through [get_pins -of_objects [get_nets $name]] -corner $corner -path_delay $delay]
  if {![llength $paths]} {
    return "unconstrained"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set read_pin {u_regs.read_data\[2\]$_DFFE_PP0P_/D}

# READ PATH ON THE SIGN-OFF PARASITICS
say "read_data\[2\] D: setup [pin_slack $read_pin slow max] ns (slow), hold [pin_slack $read_pin fast min] ns (fast)"
report_checks -to [get_pins $read_pin] -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > $::env(ECO_PRE_PATHS)

# CLUSTERS NEAR THE FLAG
set flag [$block findInst $eco_flag_cell]
lassign [center $flag] flag_x flag_y
say [format "flag register %s at %.1f, %.1f um" $eco_flag_cell $flag_x $flag_y]
set clusters {}
foreach instance [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop0$} [$instance getName] - number]} continue
  lassign [center $instance] x y
  set distance [expr {hypot($x - $flag_x, $y - $flag_y)}]
  if {$distance <= 200.0} {
    lappend clusters [list $number $distance $x $y]
  }
}
set used {}
foreach connection $eco_connections {
  dict set used [lindex $connection 0] 1
}
dict set used $eco_flag_cell 1
foreach cluster [lsort -real -index 1 $clusters] {
  lassign $cluster number distance x y
  set free {}
  set taken {}
  foreach instance [$block getInsts] {
    if {![string match spare_${number}_* [$instance getName]]} continue
    set master [[$instance getMaster] getName]
    if {[string match *tie* $master] || [string match *antenna* $master]} continue
    if {[dict exists $used [$instance getName]]} {
      lappend taken [string range [$instance getName] 10 end]
    } else {
      lappend free [string range [$instance getName] 10 end]
    }
  }
  say [format "cluster %s: %.0f um from the flag; takes %s; free %s" $number $distance \
    [expr {[llength $taken] ? [join $taken {, }] : "none"}] [join $free {, }]]
}

# NEW WIRES
# Each new input's wire runs from the nearest pin already on its net, and is held to the
# 242 um of Metal2 that a gate of 0.2418 um2 allows under the antenna ratio of 200.
foreach connection $eco_connections {
  lassign $connection instance_name pin_name net_name
  set instance [$block findInst $instance_name]
  set iterm [$instance findITerm $pin_name]
  lassign [center $instance] x y
  set nearest {}
  foreach connection2 $eco_connections {
    lassign $connection2 other_name other_pin other_net
    if {$other_net ne $net_name || $other_name eq $instance_name} continue
    lassign [center [$block findInst $other_name]] other_x other_y
    lappend nearest [expr {abs($other_x - $x) + abs($other_y - $y)}]
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      lassign [center [$other getInst]] other_x other_y
      lappend nearest [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }
  }
  set length [expr {[llength $nearest] ? [tcl::mathfunc::min {*}$nearest] : 0.0}]
  say [format "wire %s/%s to %s: %.0f um (Manhattan, to the nearest pin on the net)" $instance_name $pin_name $net_name $length]
}

# LEAVES
foreach connection $eco_connections {
  lassign $connection instance_name pin_name net_name
  if {$instance_name ne $eco_flag_cell || $pin_name ni {CLK RESET_B SCE}} continue
  set net [$block findNet $net_name]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    } else {
      incr loads
    }
  }
  lassign [center [[lindex [$net getITerms] 0] getInst]] x y
  say "leaf for $pin_name: $net_name driven by $driver, $loads loads, [expr {$loads + 1}] with the flag (fanout limit 8)"
}
set source [$block findInst $eco_register_source]
foreach pin {CLK RESET_B SCE} {
  say "read_data\[2\] $pin is on [[[$source findITerm $pin] getNet] getName]"
}

# SCAN CHAIN
set chain_next [$block findInst $eco_chain_next]
set link [[$chain_next findITerm SCD] getNet]
say "chain: $eco_chain_previous Q drives [$link getName] into $eco_chain_next SCD; the flag goes between"
say "chain link now: hold [pin_slack $eco_chain_next/SCD fast min] ns (fast), clock leaves [[[[$block findInst $eco_chain_previous] findITerm CLK] getNet] getName] and [[[$chain_next findITerm CLK] getNet] getName]"

# ESTIMATE OF THE READ TERM
# Placement parasitics before and after the change: their difference is the change's wire and
# gate delay, added to the slack on the sign-off parasitics.
estimate_parasitics -placement
set estimate_before [pin_slack $read_pin slow max]

# NETS THAT THE CHANGE TOUCHES
set touched [eco_apply $block]
say "touched nets: [llength $touched]"
foreach name $touched {
  set net [$block findNet $name]
  say "  $name: [llength [$net getITerms]] pins after the change"
}

estimate_parasitics -placement
set estimate_after [pin_slack $read_pin slow max]
say "read_data\[2\] D on placement parasitics: $estimate_before ns before, $estimate_after ns after"
report_checks -to [get_pins $read_pin] -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(ECO_PRE_PATHS)
set flag_d "$eco_flag_cell/D"
say "flag D on placement parasitics: setup [pin_slack $flag_d slow max] ns, hold [pin_slack $flag_d fast min] ns"
say "flag SCD on placement parasitics: hold [pin_slack $eco_flag_cell/SCD fast min] ns; next register's SCD hold [pin_slack $eco_chain_next/SCD fast min] ns"
report_checks -to [get_pins $flag_d] -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(ECO_PRE_PATHS)
close $report
