# TILE CHANNELS
# Stops the stage when a cell stands in a channel between two tiles. The channels carry the
# chain wires alone, and the legaliser honours their blockages only while rows are cut there.
proc check_channels {} {
  set block [ord::get_db_block]
  set tiles [lsort -integer -index 0 [lmap name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }]]
  set intruders {}
  foreach left [lrange $tiles 0 2] right [lrange $tiles 1 3] {
    set x1 [lindex $left 1]
    set x2 [lindex $right 0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMin] < [lindex $left 3]} {
        lappend intruders [$inst getName]
      }
    }
  }
  puts "channels: [llength $intruders] cells between the tiles"
  if {[llength $intruders]} {
    error "channels: cells between the tiles: [lrange $intruders 0 9]"
  }
}
