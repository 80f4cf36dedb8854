read_db $::env(ACCESS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ACCESS_MARGIN) * $dbu)}]
set layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}

# SPARES
set file [open $::env(ACCESS_SPARES)]
set header [gets $file]
if {$header ne "instance,cell,x_um,y_um,cluster"} {
  error "spare access: $::env(ACCESS_SPARES) has the columns '$header'"
}
set spares {}
set clusters {}
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] name cell x y cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare access: $name is listed but not in $::env(ACCESS_DB)"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "spare access: $name is [[$inst getMaster] getName] in the layout, $cell in the list"
  }
  dict set spares $name $cluster
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x1 y1 x2 y2
    dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $file
if {![dict size $spares]} {
  error "spare access: no spares listed in $::env(ACCESS_SPARES)"
}

# WINDOWS
# Each cluster's box grown by the margin, found through bins of 25 um.
set bin [expr {25 * $dbu}]
set windows {}
set bins {}
dict for {cluster box} $clusters {
  lassign $box x1 y1 x2 y2
  set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  dict set windows $cluster $window
  for {set i [expr {[lindex $window 0] / $bin}]} {$i <= [lindex $window 2] / $bin} {incr i} {
    for {set j [expr {[lindex $window 1] / $bin}]} {$j <= [lindex $window 3] / $bin} {incr j} {
      dict lappend bins "$i,$j" $window
    }
  }
}

proc in_window {x1 y1 x2 y2} {
  global bin bins
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $bins "$i,$j"]} continue
      foreach window [dict get $bins "$i,$j"] {
        lassign $window a1 b1 a2 b2
        if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set out [open $::env(ACCESS_SHAPES) w]
set count 0
proc shape {layer owner x1 y1 x2 y2} {
  global layers out count
  if {$layer ni $layers || ![in_window $x1 $y1 $x2 $y2]} return
  puts $out "shape\t$layer\t$owner\t$x1\t$y1\t$x2\t$y2"
  incr count
}

puts $out "units\t$dbu"
puts $out "margin\t$::env(ACCESS_MARGIN)"
puts $out "database\t$::env(ACCESS_DB)"
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach name {Metal2 Metal3 Metal4} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL"} {
    error "spare access: no tracks on $name"
  }
  for {set k 0} {$k < [$grid getNumGridPatternsX]} {incr k} {
    puts $out "track\t$name\tx\t[join [$grid getGridPatternX $k] \t]"
  }
  for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} {
    puts $out "track\t$name\ty\t[join [$grid getGridPatternY $k] \t]"
  }
}
dict for {cluster window} $windows {
  puts $out "window\t$cluster\t[join $window \t]"
}

# ROUTED NETS
set iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach special [$net getSWires] {
    foreach sbox [$special getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          shape [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      } else {
        shape [[$sbox getTechLayer] getName] $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $wire_shape]} {
    if {[$wire_shape isVia]} {
      lassign [$wire_shape getViaXY] x y
      set via [$wire_shape getTechVia]
      if {$via eq "NULL"} {
        set via [$wire_shape getVia]
      }
      foreach box [$via getBoxes] {
        shape [[$box getTechLayer] getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } else {
      shape [[$wire_shape getTechLayer] getName] $name [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]
    }
  }
}

# CELLS, MACROS AND PORTS
# An open pin of another cell counts as a net of its own.
proc master_box {transform box owner} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    set via [$box getTechVia]
    foreach part [$via getBoxes] {
      set rect [odb::Rect]
      $rect init [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
      $transform apply $rect
      shape [[$part getTechLayer] getName] $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    return
  }
  set rect [$box getBox]
  $transform apply $rect
  shape [[$box getTechLayer] getName] $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  set name [$inst getName]
  set master [$inst getMaster]
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    master_box $transform $obstruction "obstruction:$name"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "pin:$name/[$mterm getName]" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        master_box $transform $geometry $owner
        if {[dict exists $spares $name] && [$mterm getSigType] ni {POWER GROUND}} {
          set rect [$geometry getBox]
          $transform apply $rect
          puts $out "pin\t$name\t[dict get $spares $name]\t[$mterm getName]\t[$mterm getIoType]\t$owner\t[[$geometry getTechLayer] getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set owner [expr {$net eq "NULL" ? "port:[$bterm getName]" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      shape [[$box getTechLayer] getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Fill is left out, because a metal-only change may take it off and fill again.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  shape [[$box getTechLayer] getName] blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
close $out
puts "spare access: [dict size $spares] spares in [dict size $clusters] clusters, $count shapes within $::env(ACCESS_MARGIN) um of a cluster"
