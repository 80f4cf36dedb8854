# PORT DIODES
# The top's router sees none of the gates behind the tile's pins, and the kit's deck credits a
# driver that only a higher metal joins. Each gate on an input port's net therefore gets a
# diode of its own beside it, which protects it against whatever the top routes to the pin.
# The nets are then kept from repair, so that no cell comes between the pin and the diodes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $port_diode_cell]

# ROWS
# A diode against its gate in the same row was joined to it through Metal3, which left the
# gates behind the Metal2 pins open. Metal2 runs across the rows, so those diodes go to a
# nearby row with their pin on the gate pin's track. The rows near the pins are nearly
# full, so the cells in the way move along the row.
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $row_ends [$box yMin]]} {
    error "port diodes: [$inst getName] is not on a row"
  }
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set dbu [$block getDbUnitsPerMicron]
set track [expr {round($track_pitch_x * $dbu)}]
set diode_width [$diode_master getWidth]
set diode_pin [[lindex [[$diode_master findMTerm A] getMPins] 0] getBBox]
set diode_tracks {}
for {set x [expr {([$diode_pin xMin] + $track - 1) / $track * $track}]} {$x <= [$diode_pin xMax]} {incr x $track} {
  lappend diode_tracks $x
}

# Moves that open the span from left to right in a row, pushing cells one way: a list of
# cell and offset, and their summed distance, or "full" where the row ends first or a cell
# in the way must stay.
proc open_span {cells ends left right direction pinned} {
  set moves {}
  set cost 0
  if {$direction > 0} {
    set edge $right
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell start end inst
      if {$end <= $left} continue
      if {$start >= $edge} break
      if {[dict exists $pinned $inst]} {
        return full
      }
      set offset [expr {$edge - $start}]
      lappend moves $inst $offset
      incr cost $offset
      set edge [expr {$end + $offset}]
    }
    return [expr {$edge <= [lindex $ends 1] ? [list $moves $cost] : "full"}]
  }
  set edge $left
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    lassign $cell start end inst
    if {$start >= $right} continue
    if {$end <= $edge} break
    if {[dict exists $pinned $inst]} {
      return full
    }
    set offset [expr {$edge - $end}]
    lappend moves $inst $offset
    incr cost [expr {-$offset}]
    set edge [expr {$start + $offset}]
  }
  return [expr {$edge >= [lindex $ends 0] ? [list $moves $cost] : "full"}]
}

# INSERT
# A gate behind a Metal2 pin and its diode stay where they are once the diode is placed, to
# keep their shared track. Until then the gate may move along its row like any other cell,
# because two such gates on neighbouring tracks at the core's edge can otherwise shut each
# other's diodes out of every row within reach.
set pinned {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    dict set pinned $inst 1
  }
}

# Gates in the rows at the core's edges have fewer rows within reach, so they go first.
set gates {}
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend port_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getMaster] eq $diode_master} continue
    set y [[[$iterm getInst] getBBox] yMin]
    set rows 0
    foreach step {1 -1 2 -2 3 -3} {
      if {[dict exists $row_ends [expr {$y + $step * $row_height}]]} {
        incr rows
      }
    }
    lappend gates [list $rows $net $pin_layer $iterm]
  }
}

set diodes 0
set moved 0
foreach entry [lsort -integer -index 0 $gates] {
  lassign $entry - net pin_layer iterm
  set gate [$iterm getInst]

  # A top wire on a Metal2 pin joins the gate through Metal2, and so must the diode: it goes
  # up to three rows away with its pin on the gate pin's track, a row further out counting
  # as 20 um more of moves. Behind a Metal3 pin the diode may also go against the gate.
  set pin [$iterm getBBox]
  set box [$gate getBBox]
  set y [$box yMin]
  set best {}
  if {$pin_layer ne $min_signal_layer} {
    set ends [dict get $row_ends $y]
    set cells [dict get $row_cells $y]
    foreach {left direction} [list [$box xMax] 1 [expr {[$box xMin] - $diode_width}] -1] {
      set plan [open_span $cells $ends $left [expr {$left + $diode_width}] $direction $pinned]
      if {$plan eq "full"} continue
      lassign $plan moves cost
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $y $left $moves]
      }
    }
  }
  foreach step {1 -1 2 -2 3 -3} {
    set row_y [expr {$y + $step * $row_height}]
    if {![dict exists $row_ends $row_y]} continue
    set penalty [expr {(abs($step) - 1) * 20 * $dbu}]
    set ends [dict get $row_ends $row_y]
    set cells [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}]
    for {set x [expr {([$pin xMin] + $track - 1) / $track * $track}]} {$x <= [$pin xMax]} {incr x $track} {
      foreach offset $diode_tracks {
        set left [expr {$x - $offset}]
        set right [expr {$left + $diode_width}]
        if {$left < [lindex $ends 0] || $right > [lindex $ends 1]} continue
        # A cell in a row between takes the track's Metal2 for its own pins, and the router
        # then joined gate and diode over Metal4, after the pin.
        set crossed 0
        for {set between 1} {$between < abs($step)} {incr between} {
          set between_y [expr {$y + ($step > 0 ? $between : -$between) * $row_height}]
          if {![dict exists $row_cells $between_y]} continue
          foreach cell [dict get $row_cells $between_y] {
            lassign $cell start end inst
            if {$start < $right && $end > $left} {
              set crossed 1
            }
          }
        }
        foreach direction {1 -1} {
          set plan [open_span $cells $ends $left $right $direction $pinned]
          if {$plan eq "full"} continue
          lassign $plan moves cost
          incr cost $penalty
          if {$crossed} {
            incr cost [expr {1000 * $dbu}]
          }
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $left $moves]
          }
        }
      }
    }
  }
  if {![llength $best]} {
    error "port diodes: no room for a diode near [$gate getName]"
  }

  lassign $best - row_y left moves
  set offsets [dict create {*}$moves]
  dict for {inst offset} $offsets {
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {$cell_x + $offset}] $cell_y
  }
  incr moved [dict size $offsets]
  set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
  $diode setOrient [lindex [dict get $row_ends $row_y] 2]
  $diode setLocation $left $row_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  if {$pin_layer eq $min_signal_layer} {
    dict set pinned $diode 1
    dict set pinned $gate 1
  }
  incr diodes

  set cells [lmap cell [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}] {
    lassign $cell start end inst
    if {[dict exists $offsets $inst]} {
      set offset [dict get $offsets $inst]
      list [expr {$start + $offset}] [expr {$end + $offset}] $inst
    } else {
      set cell
    }
  }]
  lappend cells [list $left [expr {$left + $diode_width}] $diode]
  dict set row_cells $row_y $cells
}
foreach net $port_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "port diodes: $diodes inserted, $moved cells moved along their rows"

global_connect
detailed_placement
check_placement -verbose

# Repair and the legaliser after it took some pairs up to 20 um apart, so each gate and its
# diode stay where they are, and the gate keeps its size, until repair on the global routes
# is done.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_cells [$iterm getInst]
    }
  }
}
foreach inst $port_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $port_cells { $inst getName }]]

source [file join [file dirname [info script]] port_diode_check.tcl]
check_port_diodes $port_diode_reach
