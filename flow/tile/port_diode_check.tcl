# Fails unless every gate on an input port's net has a diode of its own within reach (um),
# pairing each gate with the nearest diode on its net that no other gate has taken.
proc check_port_diodes {reach} {
  global port_diode_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set unprotected {}
  set farthest 0.0
  set gates 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set diodes {}
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      if {[[[$iterm getInst] getMaster] getName] eq $port_diode_cell} {
        lappend diodes $point
      } else {
        lappend loads [list [[$iterm getInst] getName] $point]
      }
    }
    foreach load $loads {
      lassign $load name point
      incr gates
      set nearest Inf
      set best -1
      for {set candidate 0} {$candidate < [llength $diodes]} {incr candidate} {
        lassign [lindex $diodes $candidate] x y
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $candidate
        }
      }
      if {$best < 0} {
        lappend unprotected "[$bterm getName] to $name"
        continue
      }
      set farthest [expr {max($farthest, $nearest)}]
      if {$nearest > $reach} {
        lappend unprotected [format "%s to %s (%.1f um)" [$bterm getName] $name $nearest]
      }
      set diodes [lreplace $diodes $best $best]
    }
  }
  puts [format "port diodes: %d gates on input ports, farthest diode %.2f um" $gates $farthest]
  if {!$gates} {
    error "port diodes: no gate found on the input ports"
  }
  if {[llength $unprotected]} {
    error "port diodes: [llength $unprotected] gates on input ports have no diode within $reach um: [lrange $unprotected 0 9]"
  }
}
