source [file join [file dirname [info script]] .. flow top open.tcl]
source [file join [file dirname [info script]] det_overflow.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)

# Layers and box of a net's wire and pins, so that the fill can be redone where the old and
# the new wires lie.
proc net_extent {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# CONNECT
set before {}
foreach connection $eco_connections {
  set net [$block findNet [lindex $connection 2]]
  if {$net ne "NULL"} {
    dict set before [$net getName] [net_extent $net]
  }
}
set touched [eco_apply $block]

# HELD LAYERS
# A touched net loses its whole wire, so none may reach above Metal4.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
foreach name $touched {
  foreach layer [wire_layers [$block findNet $name]] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
      error "eco: touched net $name has wire on $layer, a held layer"
    }
  }
}

# UNWIRE
# Every touched net loses its wire. The router's scratch session wires them again, and only
# their new wiring goes into the released DEF.
set boxes {}
foreach name $touched {
  set net [$block findNet $name]
  if {[dict exists $before $name]} {
    lappend boxes {*}[dict get $before $name]
  }
  lappend boxes {*}[net_extent $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set grow [expr {round(5.0 * $dbu)}]
set region [lmap value [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $grow}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $grow}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $grow}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $grow}]] { expr {double($value) / $dbu} }]

# USED SPARES
set used [open $results/6_final_used_spares.csv w]
puts $used "instance,cell,x_um,y_um,cluster,use"
set seen {}
foreach entry $eco_uses {
  lassign $entry name use
  set instance [$block findInst $name]
  lassign [$instance getLocation] x y
  regexp {^spare_(\d+)_} $name - cluster
  if {[string first , $use] >= 0} {
    error "eco: the use of $name holds a comma"
  }
  puts $used [format "%s,%s,%.2f,%.2f,%d,%s" $name [[$instance getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [scan $cluster %d] $use]
}
close $used

write_def $results/eco_1_connect.def
set record [open $results/eco_1_connect.tcl w]
puts $record [list set eco_nets $touched]
puts $record [list set eco_nets_sorted [lsort $touched]]
puts $record [list set eco_region $region]
close $record
set listing [open $results/eco_1_nets.txt w]
puts $listing [join $touched \n]
close $listing
puts [format "eco: %d touched nets, region %.2f %.2f %.2f %.2f um" [llength $touched] {*}$region]
