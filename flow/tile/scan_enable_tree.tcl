# LOADS
# The port buffer from buffer_ports is the root.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
if {[llength $port_loads] != 1} {
  error "scan enable tree: scan_en has [llength $port_loads] loads, not its port buffer alone"
}
set root [[lindex $port_loads 0] getInst]
set root_net ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq "" || $root_net eq "NULL"} {
  error "scan enable tree: the port buffer [$root getName] drives no net"
}

# Timing-driven placement may have buffered the enable already, with buffers and inverter
# pairs. Those cells go, and the scan enable pins behind them come back to the root.
set loads {}
set buffers {}
set nets [list [list $root_net 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        if {$inverted} {
          error "scan enable tree: [$inst getName] takes scan_en inverted"
        }
        lappend loads $iterm
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] ($master) is on scan_en but is no scan enable"
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  set nets $next
}

foreach iterm $loads {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
foreach inst $buffers {
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}

set loads [lmap iterm $loads {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]

# PLAN
# Liberty allows 8 loads a net, so the tree has the fewest levels that 8 to a level can
# reach, the port buffer being the first. Each level splits its region into as many parts
# as the levels below need, with leaf groups of 8 shared out evenly.
set fanout 8
set levels 1
while {pow($fanout, $levels) < [llength $loads]} {
  incr levels
}
set level_cells {1 sg13g2_buf_16 2 sg13g2_buf_8 3 sg13g2_buf_4}
set leaf_cell sg13g2_buf_2

# Split a region into parts by recursive bisection across its longer side. Part i takes a
# share of the loads in proportion to weight i, so no part has more than 8 loads a weight.
proc divide_region {items weights} {
  if {[llength $weights] == 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]

  set half [expr {[llength $weights] / 2}]
  set first [lrange $weights 0 [expr {$half - 1}]]
  set cut [expr {[llength $items] * [tcl::mathop::+ {*}$first] / [tcl::mathop::+ {*}$weights]}]
  concat [divide_region [lrange $items 0 [expr {$cut - 1}]] $first] \
    [divide_region [lrange $items $cut end] [lrange $weights $half end]]
}

# BUILD
# Each buffer goes to the centroid of the loads in its region. The legaliser moves it to
# the nearest free site afterwards.
set regions [list [list $root_net $loads]]
set counts {}
for {set level 2} {$level <= $levels} {incr level} {
  set master [$db findMaster [expr {$level == $levels ? $leaf_cell : [dict get $level_cells $level]}]]
  set next {}
  set count 0
  foreach region $regions {
    lassign $region parent items
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    set span [expr {int(pow($fanout, $levels - $level))}]
    set parts [expr {($groups + $span - 1) / $span}]
    set weights {}
    for {set part 0} {$part < $parts} {incr part} {
      lappend weights [expr {($part + 1) * $groups / $parts - $part * $groups / $parts}]
    }
    foreach part [divide_region $items $weights] {
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$count"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      set x [expr {[tcl::mathop::+ {*}[lmap item $part { lindex $item 1 }]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part { lindex $item 2 }]] / [llength $part]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $net $part]
      incr count
    }
  }
  lappend counts $count
  set regions $next
}

# The loads leave the root net for their leaf buffers.
foreach region $regions {
  lassign $region net items
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}
$root swapMaster [$db findMaster [dict get $level_cells 1]]

# Repair would insert its own buffers into the upper levels, so the tree is kept as built.
set_dont_touch [get_cells [list [$root getName] scan_enable_*]]
set_dont_touch [get_nets [list [$root_net getName] scan_enable_*]]
puts "scan enable tree: [llength $loads] loads, $levels levels, [join $counts { + }] buffers below the port buffer"
