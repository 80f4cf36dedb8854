source [file join [file dirname [info script]] settings.tcl]

# Writes a PNG from rows of {r g b} lists, each entry a square of scale pixels.
proc write_png {file width height pixels scale} {
  set chunk {{type data} {
    set body $type$data
    binary format Ia*I [string length $data] $body [zlib crc32 $body]
  }}
  set raw ""
  for {set y 0} {$y < $height} {incr y} {
    set line [binary format c 0]
    foreach pixel [lindex $pixels $y] {
      append line [string repeat [binary format c3 $pixel] $scale]
    }
    append raw [string repeat $line $scale]
  }
  set out [open $file wb]
  puts -nonewline $out [binary format H* 89504e470d0a1a0a]
  puts -nonewline $out [apply $chunk IHDR [binary format IIccccc [expr {$width * $scale}] [expr {$height * $scale}] 8 2 0 0 0]]
  puts -nonewline $out [apply $chunk IDAT [zlib compress $raw]]
  puts -nonewline $out [apply $chunk IEND ""]
  close $out
}

# Green up to half full, then yellow, orange at 90% and red from 100%.
proc congestion_colour {percent} {
  set value [expr {min(max($percent, 0.0), 120.0)}]
  if {$value < 50.0} {
    return [list 0 [expr {int(60 + 2 * $value)}] 40]
  } elseif {$value < 90.0} {
    return [list [expr {int(160 + 2.3 * ($value - 50))}] [expr {int(200 - 1.5 * ($value - 50))}] 0]
  } elseif {$value < 100.0} {
    return [list 255 [expr {int(140 - 10 * ($value - 90))}] 0]
  }
  return {255 0 60}
}

# Whether a point lies inside a polygon, by the crossings of a ray to the east.
proc inside {x y outline} {
  set result 0
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
      set result [expr {!$result}]
    }
  }
  return $result
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_lef $::env(TILE_LEF)
  read_liberty $::env(SLOW_LIB_FILES)
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [file rootname [file tail $::env(PICTURE_DEF)]]

  # GLOBAL ROUTE
  # The same layers and adjustments as the flow's global route; a few rounds of rip-up are
  # enough for a map.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
  global_route -allow_congestion -congestion_iterations 10

  # MAP
  # A table of the gcells over all layers, and a picture of it with the macros in grey,
  # since their blocked layers count as full, and the notch in black.
  gui::dump_heatmap Routing $::env(REPORTS_DIR)/${name}_congestion.csv

  set die [$block getDieArea]
  set gcell 7.2
  set columns [expr {int(ceil([$die xMax] / $dbu / $gcell))}]
  set rows [expr {int(ceil([$die yMax] / $dbu / $gcell))}]
  set grid [lrepeat $rows [lrepeat $columns {40 40 40}]]
  set table [open $::env(REPORTS_DIR)/${name}_congestion.csv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set column [expr {int($x0 / $gcell + 0.5)}]
    set row [expr {$rows - 1 - int($y0 / $gcell + 0.5)}]
    if {$row >= 0 && $column < $columns} {
      lset grid $row $column [congestion_colour $value]
    }
  }
  close $table
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {int([$box xMin] / $dbu / $gcell)}]} {$column < [$box xMax] / $dbu / $gcell} {incr column} {
      for {set y [expr {int([$box yMin] / $dbu / $gcell)}]} {$y < [$box yMax] / $dbu / $gcell} {incr y} {
        lset grid [expr {$rows - 1 - $y}] $column {110 110 110}
      }
    }
  }
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![inside [expr {($column + 0.5) * $gcell * $dbu}] [expr {($rows - $row - 0.5) * $gcell * $dbu}] $outline]} {
        lset grid $row $column {0 0 0}
      }
    }
  }
  write_png $::env(PICTURE_DIR)/${name}_congestion.png $columns $rows $grid 3
} message]} {
  puts stderr "congestion: $message"
  exit 1
}
exit
