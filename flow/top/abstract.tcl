source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)

# ABSTRACT_DEF lets the floorplan's layout stand in for the routed one.
if {[info exists ::env(ABSTRACT_DEF)]} {
  read_def $::env(ABSTRACT_DEF)
} else {
  read_def $::env(RESULTS_DIR)/6_final.def
}

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]

# Rectangles that tile a rectilinear outline, one row of them between each pair of its y values.
proc outline_rects {points} {
  set count [llength $points]
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set xs {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] xa ya
      lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
      if {$xa == $xb && (($ya < $middle) != ($yb < $middle))} {
        lappend xs $xa
      }
    }
    foreach {x0 x1} [lsort -integer $xs] {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

proc microns {value dbu} {
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}

# Pieces of a rectangle that lie outside another.
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set ya [expr {max($y0, $cy0)}]
  set yb [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} { lappend pieces [list $x0 $ya $cx0 $yb] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $ya $x1 $yb] }
  return $pieces
}

set outline_rects [outline_rects $outline]

# SUPPLY ACCESS
# The supply straps stop short of the outline, and TopMetal2 has no layer above it for a via.
# The SoC's grid can only join a strap on its own layer, so the obstruction is opened between
# each strap's end and the outline, where the gap is no wider than the core's inset.
set die [$block getDieArea]
set core [$block getCoreArea]
set inset_x [expr {[$core xMin] - [$die xMin]}]
set inset_y [expr {[$core yMin] - [$die yMin]}]
set openings {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach piece $outline_rects {
        lassign $piece px0 py0 px1 py1
        if {$x0 < $px0 || $x1 > $px1 || $y0 < $py0 || $y1 > $py1} continue
        if {$x1 - $x0 >= $y1 - $y0} {
          set ends [list [list $px0 $y0 $x0 $y1] [list $x1 $y0 $px1 $y1]]
          set gaps [list [expr {$x0 - $px0}] [expr {$px1 - $x1}]]
          set inset $inset_x
        } else {
          set ends [list [list $x0 $py0 $x1 $y0] [list $x0 $y1 $x1 $py1]]
          set gaps [list [expr {$y0 - $py0}] [expr {$py1 - $y1}]]
          set inset $inset_y
        }
        foreach end $ends gap $gaps {
          if {$gap > 0 && $gap <= $inset} {
            dict lappend openings $layer $end
          }
        }
      }
    }
  }
}

# ABSTRACT
# Every layer that the top uses is blocked, pins and supply straps aside. The writer blocks
# the bounding box, notch included, so each obstruction is cut back to the outline here. The
# notch then holds nothing, and the scaler partition can be placed in it. The outline itself
# is stated on the OVERLAP layer.
set lef $::env(VIEWS_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.whole

set file [open $lef.whole]
set lines [split [read $file] "\n"]
close $file

set obstructions {}
set layer ""
set text {}
set in_obstructions 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
    continue
  }
  if {!$in_obstructions} {
    lappend text $line
    continue
  }
  if {$line eq "  END"} {
    set in_obstructions 0
    lappend text "  OBS"
    foreach {name rects} $obstructions {
      if {$rects eq {}} continue
      lappend text "    LAYER $name ;"
      foreach rect $rects {
        lappend text "      RECT [join [lmap value $rect { microns $value $dbu }]] ;"
      }
    }
    lappend text "    LAYER OVERLAP ;"
    lappend text "      POLYGON [join [lmap point $outline { join [lmap value $point { microns $value $dbu }] }]] ;"
    lappend text "  END"
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach piece $outline_rects {
      lassign $piece px0 py0 px1 py1
      set cut [list [expr {max($x0, $px0)}] [expr {max($y0, $py0)}] [expr {min($x1, $px1)}] [expr {min($y1, $py1)}]]
      if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
        set pieces [list $cut]
        if {[dict exists $openings $layer]} {
          foreach opening [dict get $openings $layer] {
            set pieces [concat {*}[lmap piece $pieces { subtract $piece $opening }]]
          }
        }
        foreach piece $pieces {
          dict lappend obstructions $layer $piece
        }
      }
    }
  } else {
    error "abstract: unexpected line in the obstructions of $lef.whole: $line"
  }
}
if {$in_obstructions || $obstructions eq {}} {
  error "abstract: no obstructions found in $lef.whole"
}

set file [open $lef w]
puts -nonewline $file [join $text "\n"]
close $file
file delete $lef.whole
set opened [llength [concat {*}[dict values $openings]]]
puts "abstract: [llength $outline] outline points, [llength $outline_rects] rectangles, [dict size $obstructions] blocked layers, $opened strap ends opened"
