source [file join [file dirname [info script]] open.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# CORE SIZE
# The core is sized for the cells as placed, so each flop counts with the area of its scan twin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# The tile keeps release 1.7's core while the cells fill it to 0.55 at most, so that its views
# and the top's floorplan stand. Beyond that it takes the RTL freeze's core as it stands: an
# outline derived again at 0.54 would outgrow the die limit and the top's east access.
lassign $release_core rows sites
if {$cell_area / ($rows * $row_height * $sites * $site_width) > $release_core_utilization_max} {
  lassign $freeze_core rows sites
  set utilization [expr {$cell_area / ($rows * $row_height * $sites * $site_width)}]
  if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    error [format "floorplan: the RTL freeze's core would be at %.4f" $utilization]
  }
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um (%d rows of %d sites), utilization %.4f" \
  $cell_area $core_width $core_height $rows $sites [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# The kit's own tracks miss the cells' pin grid. Every layer that the tile routes on gets
# the site width across and a third of the row height along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# CHAIN PINS
# West pins go bottom up, forward chain and then return chain, with scan_in[i] at the height
# of the band that scan chain i is stitched through. Each east pin takes its partner's track.
set chain_pins {}
foreach pattern {fwd_in_valid fwd_in_kind fwd_in_data* fwd_in_ready ret_out_valid ret_out_data* ret_out_ready} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lappend chain_pins {*}[lsort -dictionary $names]
}
set west {}
set next 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set at [expr {(2 * $index + 1) * [llength $chain_pins] / (2 * $scan_chains)}]
  lappend west {*}[lrange $chain_pins $next [expr {$at - 1}]] "scan_in\[$index\]"
  set next $at
}
lappend west {*}[lrange $chain_pins $next end]
set pairs [lmap name $west {
  list $name [string map {fwd_in_ fwd_out_ ret_out_ ret_in_ scan_in scan_out} $name]
}]

set tracks [expr {int(floor($die_height / $track_pitch_y))}]
set step [expr {max(2, int(floor($pin_fill * $core_height / $track_pitch_y / [llength $pairs])))}]
set first [expr {($tracks - $step * ([llength $pairs] - 1)) / 2}]
set index 0
foreach pair $pairs {
  lassign $pair west_name east_name
  set y [expr {($first + $step * $index) * $track_pitch_y}]
  place_pin -pin_name $west_name -layer $edge_pin_layer -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.20]
  place_pin -pin_name $east_name -layer $edge_pin_layer -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length 0.20]
  incr index
}

# NORTH PINS
# Bit b of a corner-port bus of w bits belongs to port b / (w / 4). Port p takes the middle
# of the p-th quarter of the north edge, and the clock, reset and scan enable the middle.
set groups {}
foreach port [get_ports cp_*] {
  regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
  set width [llength [get_ports "$bus\[*\]"]]
  dict lappend groups [expr {$bit / ($width / 4)}] [get_full_name $port]
}
set columns [expr {int(floor($die_width / $track_pitch_x))}]
set quarter [expr {$columns / 4}]
set step 4
dict for {port names} $groups {
  set names [lsort -dictionary $names]
  set first [expr {$port * $quarter + ($quarter - $step * ([llength $names] - 1)) / 2}]
  set index 0
  foreach name $names {
    set x [expr {($first + $step * $index) * $track_pitch_x}]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.20 $pin_length]
    incr index
  }
}

set index -1
foreach name {rst_n clk scan_en} {
  set x [expr {($columns / 2 + $step * $index) * $track_pitch_x}]
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.20 $pin_length]
  incr index
}

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue; $bterm getName }]
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# SAVE
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
