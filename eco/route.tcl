source [file join [file dirname [info script]] .. flow top open.tcl]

read_def $::env(ECO_CONNECT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
set reports $::env(REPORTS_DIR)
source $results/eco_1_connect.tcl

# HELD NETS
# The router reworks routed nets around the ones it wires, clock nets too, so every net that
# the change does not touch becomes special wiring here, which it never moves.
set start [clock seconds]
set held 0
set shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $eco_nets_sorted [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    lappend held_nets $net
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco: $held nets held as special wiring ($shapes shapes) in [expr {[clock seconds] - $start}] s"

# FILL
# Fill on Metal2 to Metal4 over the region makes way for the new wires, and the fill stage
# redoes it around them. Metal1 and its fill stay as they are, so no Metal1 wire may be
# drawn, and the router reaches the pins by Via1 alone.
lassign [lmap value $eco_region { expr {round($value * $dbu)} }] left bottom right top
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni {Metal2 Metal3 Metal4}} continue
  set rect [$fill getRect]
  if {[$rect xMax] >= $left && [$rect xMin] <= $right && [$rect yMax] >= $bottom && [$rect yMin] <= $top} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "eco: $removed fill shapes taken off the region for routing"

# ROUTE
# The new wires stay on Metal2 to Metal4 with Via1 to Via3, so every layer from Via4 up is
# held with the grid and the tiles' feeds.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.05
global_route -verbose
set start [clock seconds]
detailed_route -output_drc $reports/eco_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4 -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $start}] s"

# ANTENNAS
set violations 0
foreach name $eco_nets {
  incr violations [check_antennas -net $name]
}
puts "eco: $violations antenna violations on the touched nets"

# Only the touched nets leave this session, so the held nets' copies of their wires go
# before the DEF is written.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $results/eco_2_route.def
