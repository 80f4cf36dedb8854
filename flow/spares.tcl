# SPARE CLUSTERS
# Each cluster takes two rows. The first holds a flop and the gates, the second the other
# flop and the clock gate. Every input is tied to a tie cell of its own row, seven loads at
# most, and every output stays open. The cells and ties come from spare_plan.txt, which the
# spare check reads too.
set spare_rows {{} {}}
set spare_ties {}
set plan [open [file join [file dirname [info script]] spare_plan.txt]]
foreach line [split [read $plan] \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - row role master
      lset spare_rows $row [concat [lindex $spare_rows $row] [list [list $role $master]]]
    }
    tie {
      dict set spare_ties [lindex $words 1] [lrange $words 2 end]
    }
    "" - "#" {}
    default {
      error "spares: unparsed line in spare_plan.txt: $line"
    }
  }
}
close $plan
set spare_register_masters {sg13g2_sdf* sg13g2_dfr* sg13g2_dll* sg13g2_dlh*}

proc spare_row_width {row} {
  set width 0
  foreach cell $row {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# FREE SITES
# A cluster's box must lie on two abutting rows, clear of hard blockages, macro halos,
# fixed cells and other clusters, 20 um from every port pin, and a given clearance from every
# gate on an input port's net, where the tile's port diodes go later, up to three rows away.
proc spare_obstacles {halo gate_clearance} {
  set block [ord::get_db_block]
  set obstacles {}
  set port_clearance [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    # The clock's and the resets' nets still reach every register here, and get no diodes.
    if {$gate_clearance > 0 && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
        && [llength [[$bterm getNet] getITerms]] <= 8} {
      foreach iterm [[$bterm getNet] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend obstacles [list [expr {[$box xMin] - $gate_clearance}] [expr {[$box yMin] - $gate_clearance}] \
          [expr {[$box xMax] + $gate_clearance}] [expr {[$box yMax] + $gate_clearance}]]
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend obstacles [list [expr {[$box xMin] - $port_clearance}] [expr {[$box yMin] - $port_clearance}] \
          [expr {[$box xMax] + $port_clearance}] [expr {[$box yMax] + $port_clearance}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[info exists ::spare_keepouts]} {
    lappend obstacles {*}$::spare_keepouts
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

proc spare_box_free {box obstacles} {
  lassign $box x1 y1 x2 y2
  foreach obstacle $obstacles {
    lassign $obstacle a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 0
    }
  }
  return 1
}

proc spare_row_pairs {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set pairs {}
  foreach lower $rows {
    foreach upper $rows {
      if {[lindex $upper 1] != [lindex $lower 3]} continue
      set x1 [expr {max([lindex $lower 0], [lindex $upper 0])}]
      set x2 [expr {min([lindex $lower 2], [lindex $upper 2])}]
      if {$x2 <= $x1} continue
      lappend pairs [list $x1 [lindex $lower 1] $x2 [lindex $upper 3] [lindex $lower 4] [lindex $upper 4] [lindex $lower 5]]
    }
  }
  return $pairs
}

# The nearest free box to a point: row pairs in order of their distance from it, and on
# each the free stretch of the pair nearest the point.
proc spare_site {x y width pairs obstacles limit} {
  set order [lsort -integer -index 0 [lmap pair $pairs {
    list [expr {abs(([lindex $pair 1] + [lindex $pair 3]) / 2 - $y)}] $pair
  }]]
  set best {}
  foreach entry $order {
    lassign $entry dy pair
    if {$dy > $limit || ([llength $best] && $dy >= [lindex $best 0])} break
    lassign $pair x1 y1 x2 y2 - - step
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle a1 b1 a2 b2
      if {$b1 < $y2 && $y1 < $b2 && $a1 < $x2 && $x1 < $a2} {
        lappend taken [list $a1 $a2]
      }
    }
    set free {}
    set from $x1
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval a1 a2
      if {$a1 > $from} {
        lappend free [list $from $a1]
      }
      set from [expr {max($from, $a2)}]
    }
    if {$from < $x2} {
      lappend free [list $from $x2]
    }
    foreach interval $free {
      lassign $interval f1 f2
      set f1 [expr {$x1 + (($f1 - $x1 + $step - 1) / $step) * $step}]
      set f2 [expr {$x1 + (($f2 - $x1) / $step) * $step}]
      if {$f2 - $f1 < $width} continue
      set left [expr {max($f1, min($f2 - $width, $x - $width / 2))}]
      set left [expr {$x1 + (($left - $x1) / $step) * $step}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $pair $left]
      }
    }
  }
  return $best
}

# PLACEMENT
proc spare_cluster_create {index pair left} {
  global spare_rows spare_ties
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $pair x1 y1 x2 y2 lower_orient upper_orient
  set height [expr {($y2 - $y1) / 2}]
  set cells {}
  foreach row $spare_rows y [list $y1 [expr {$y1 + $height}]] orient [list $lower_orient $upper_orient] {
    set x $left
    foreach cell $row {
      lassign $cell role master_name
      set master [$db findMaster $master_name]
      set name [format "spare_%03d_%s" $index $role]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      incr x [$master getWidth]
    }
  }
  dict for {tie loads} $spare_ties {
    set driver [dict get $cells $tie]
    set output [expr {[string match tiehi* $tie] ? "L_HI" : "L_LO"}]
    set net [odb::dbNet_create $block [format "spare_%03d_%s_net" $index $tie]]
    [$driver findITerm $output] connect $net
    foreach load $loads {
      lassign [split $load /] role pin
      [[dict get $cells $role] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }

  # The tree builder stops on a flop that it may not touch, so the flops stay free.
  dict for {role inst} $cells {
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  return $cells
}

# GRID AND COVER
# Clusters go first on a checkerboard of the given pitch, each at the free site nearest
# its point if one lies within half the pitch. With the pitch at the reach, the diamonds
# of radius reach around the points cover the plane. Every register that is then farther
# from a cluster's centre than its reach gets a cluster of its own. The registers of the
# units that dense_units names have the shorter dense reach, so clusters crowd there.
proc insert_spares {pitch_um reach_um dense_reach_um dense_units halo_um gate_clearance_um list_file} {
  global spare_rows spare_register_masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set dense_reach [expr {round($dense_reach_um * $dbu)}]

  # Registers are covered short of the reach by the level's allowance, because detailed
  # placement still moves them after this stage.
  set legalizer_allowance [expr {round($::spare_allowance * $dbu)}]
  set width [tcl::mathfunc::max {*}[lmap row $spare_rows { spare_row_width $row }]]
  set pairs [spare_row_pairs]
  set obstacles [spare_obstacles [expr {round($halo_um * $dbu)}] [expr {round($gate_clearance_um * $dbu)}]]
  set die [$block getDieArea]

  set clusters {}
  set index 0
  for {set j 0} {[$die yMin] + $j * $pitch <= [$die yMax]} {incr j} {
    for {set i [expr {$j % 2}]} {[$die xMin] + $i * $pitch <= [$die xMax]} {incr i 2} {
      set x [expr {[$die xMin] + $i * $pitch}]
      set y [expr {[$die yMin] + $j * $pitch}]
      set site [spare_site $x $y $width $pairs $obstacles [expr {$pitch / 2}]]
      if {![llength $site] || [lindex $site 0] > $pitch / 2} continue
      lassign $site distance pair left
      spare_cluster_create $index $pair $left
      lappend obstacles [list $left [lindex $pair 1] [expr {$left + $width}] [lindex $pair 3]]
      lappend clusters [list [expr {$left + $width / 2}] [expr {([lindex $pair 1] + [lindex $pair 3]) / 2}]]
      incr index
    }
  }
  set grid_clusters $index

  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    foreach pattern $spare_register_masters {
      if {[string match $pattern $master]} {
        set limit [expr {$reach - $legalizer_allowance}]
        foreach unit $dense_units {
          if {[string match $unit $name]} {
            set limit [expr {$dense_reach - $legalizer_allowance}]
          }
        }
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $limit]
        break
      }
    }
  }
  set cover_added 0
  while 1 {
    set uncovered {}
    foreach register $registers {
      lassign $register x y limit
      set covered 0
      foreach cluster $clusters {
        if {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y) <= $limit} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend uncovered $register
      }
    }
    if {![llength $uncovered]} break

    # The cluster goes to the median of the uncovered registers near the first one, if that
    # still covers it, so that one cluster serves a whole group.
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $uncovered]] 0] x0 y0 limit
    set xs {}
    set ys {}
    foreach register $uncovered {
      lassign $register x y
      if {abs($x - $x0) + abs($y - $y0) <= $limit} {
        lappend xs $x
        lappend ys $y
      }
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set site [spare_site $x $y $width $pairs $obstacles $limit]
    if {[llength $site]} {
      set centre_x [expr {[lindex $site 2] + $width / 2}]
      set centre_y [expr {([lindex [lindex $site 1] 1] + [lindex [lindex $site 1] 3]) / 2}]
      if {abs($centre_x - $x0) + abs($centre_y - $y0) > $limit} {
        set site {}
      }
    }
    if {![llength $site]} {
      set x $x0
      set y $y0
      set site [spare_site $x $y $width $pairs $obstacles $limit]
    }
    if {![llength $site] || [lindex $site 0] > $limit} {
      error [format "spares: no free site within %.0f um of the register at %.1f, %.1f um" [expr {$limit / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign $site distance pair left
    spare_cluster_create $index $pair $left
    lappend obstacles [list $left [lindex $pair 1] [expr {$left + $width}] [lindex $pair 3]]
    lappend clusters [list [expr {$left + $width / 2}] [expr {([lindex $pair 1] + [lindex $pair 3]) / 2}]]
    incr index
    incr cover_added
  }

  # SPARE LIST
  set file [open $list_file w]
  puts $file "instance,cell,x_um,y_um,cluster"
  set area 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%.2f,%.2f,%d" [$inst getName] [$master getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [scan $cluster %d]]
  }
  close $file
  puts [format "spares: %d clusters (%d on the grid, %d to cover registers), %.0f um2, reach %.0f um, dense reach %.0f um" \
    $index $grid_clusters $cover_added [expr {$area / $dbu / $dbu}] $reach_um $dense_reach_um]
  return $index
}

# ROUTING KEEP-OUTS
# An open pin of a spare has no net, so the detailed router may lay another net's Metal2
# straight over it, and a metal-only change can then land no Via1 on the pin. While the
# router runs, each open pin gets routing obstructions on the given layers over one of its
# shapes: the one that can take a Via1 and lies farthest from the cell's tied pins. Covering
# every shape of a NOR2's output boxed in the Metal2 of its tied B input, which then broke the
# layer's minimum area. With Metal2 alone, three outputs in the tile's most crowded cluster
# took a Via1 but no wire could leave them, so Metal3 is kept free above the landing too. The
# stage takes the obstructions away before it saves its database, so fill and the later
# stages never see them.
proc spare_pin_keepouts {layer_names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # The smallest enclosure that a via from the pin layer takes there.
  set pin_layer [[[$tech findLayer [lindex $layer_names 0]] getLowerLayer] getLowerLayer]
  set enclosure {}
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] ne $pin_layer} continue
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $pin_layer} continue
      set size [lsort -integer [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]]
      if {![llength $enclosure] || [lindex $size 0] * [lindex $size 1] < [lindex $enclosure 0] * [lindex $enclosure 1]} {
        set enclosure $size
      }
    }
  }

  set keepouts {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
    set transform [$inst getTransform]
    set open {}
    set tied {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set rects {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $pin_layer} continue
          set rect [$geometry getBox]
          $transform apply $rect
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open $rects
      } else {
        lappend tied {*}$rects
      }
    }
    foreach rects $open {
      set best {}
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set size [lsort -integer [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]]
        if {[lindex $size 0] < [lindex $enclosure 0] || [lindex $size 1] < [lindex $enclosure 1]} continue
        set clearance 1e9
        foreach other $tied {
          lassign $other a1 b1 a2 b2
          set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
          set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
          set clearance [expr {min($clearance, hypot($dx, $dy))}]
        }
        set score [list $clearance [expr {($x2 - $x1) * ($y2 - $y1)}]]
        if {![llength $best] || [lindex $score 0] > [lindex $best 0 0]
            || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] > [lindex $best 0 1])} {
          set best [list $score $rect]
        }
      }
      if {![llength $best]} {
        error "spare keep-outs: an open pin of [$inst getName] has no shape that takes a via"
      }
      foreach name $layer_names {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $name] {*}[lindex $best 1]]
      }
    }
  }
  puts "spare keep-outs: [llength $keepouts] obstructions on [join $layer_names {, }] over the open pins of the spares"
  return $keepouts
}

proc remove_spare_pin_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  puts "spare keep-outs: [llength $keepouts] obstructions removed"
}
