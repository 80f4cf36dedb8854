source [file join [file dirname [info script]] open.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Rounds a length up to a whole number of steps.
proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# MACRO SIZES
foreach {name master} [list tile $tile_master bank $bank_master feature $feature_master line_store $line_store_master] {
  set lef [$db findMaster $master]
  set width($name) [microns [$lef getWidth]]
  set height($name) [microns [$lef getHeight]]
}
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [microns [[$lib findSite $site] getWidth]]
  }
}

# TILE ROW
# The outline is frozen, so the row of tiles fits into its width rather than setting it. The
# west access holds the vertical wires into tile 0's west pins, and the channels between the
# tiles carry the chain wires straight across and hold no cells. The east access takes the
# width that is left.
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$frozen_die_width - $core_margin_x}]
set tile_left [expr {$core_left + $west_access}]
set tile_pitch [expr {$width(tile) + $tile_channel}]
set east_access [expr {$core_right - $tile_left - 4 * $width(tile) - 3 * $tile_channel}]
set tile_top [expr {$core_bottom + $height(tile)}]
if {$east_access < $east_access_min - 1e-6} {
  error [format "floorplan: the tile row leaves an east access of %.2f um, less than %.2f um" $east_access $east_access_min]
}

# OUTLINE
# The die is its bounding box less the northeast quarter, which the scaler partition takes.
# The inner corner sits exactly at half the width and half the height, so the width is a
# whole number of site pairs and the half height a whole number of rows. The band above the
# tiles takes the height that the tile row leaves.
set die_width $frozen_die_width
set half_width [expr {$die_width / 2}]
set half_height $frozen_half_height
set band_height [expr {$half_height - $tile_top}]
foreach {value step name} [list $die_width [expr {2 * $site_width}] "width" $half_height $row_height "half height" \
    $tile_left $track_pitch_x "tile 0's x" $tile_pitch $track_pitch_x "tile pitch" \
    $core_bottom $row_height "tile row's y" $height(tile) $row_height "tile height"] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: the $name $value um is not a multiple of $step um"
  }
}
set die_height [expr {2 * $half_height}]
set notch_core_x [expr {$half_width - $core_margin_x}]
set notch_core_y [expr {$half_height - $core_margin_y}]
set core_top [expr {$die_height - $core_margin_y}]

# NW QUADRANT
# From the bottom: the feature store as two rows face to face around the sequencer's
# channel, then four rows of four banks. Rows 0 and 1 face each other across one pin
# channel, and rows 2 and 3 across the other. Both channels open east into the spine.
set macro_gap 4.80
set feature_gap_bottom 11.34
set feature_channel 75.60
set feature_back_gap 7.56
set bank_channel 64.26
set bank_back_gap 7.56
set bank_pitch [expr {$width(bank) + $macro_gap}]
set spine_left [expr {$core_left + 4 * $width(bank) + 3 * $macro_gap}]
set spine_width [expr {$notch_core_x - $spine_left}]
set feature_lower_y [expr {$half_height + $feature_gap_bottom}]
set feature_upper_y [expr {$feature_lower_y + $height(feature) + $feature_channel}]
set feature_top [expr {$feature_upper_y + $height(feature)}]
set bank_row_y [list [expr {$feature_top + $feature_back_gap}]]
lappend bank_row_y [expr {[lindex $bank_row_y 0] + $height(bank) + $bank_channel}]
lappend bank_row_y [expr {[lindex $bank_row_y 1] + $height(bank) + $bank_back_gap}]
lappend bank_row_y [expr {[lindex $bank_row_y 2] + $height(bank) + $bank_channel}]
set bank_top [expr {[lindex $bank_row_y 3] + $height(bank)}]
if {$bank_top > $core_top} {
  error "floorplan: the banks end at $bank_top um, above the core's top at $core_top um"
}

set die [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_core_y \
  $notch_core_x $notch_core_y $notch_core_x $core_top $core_left $core_top]
initialize_floorplan -site $site -die_area $die -core_area $core
puts [format "floorplan: box %.2f x %.2f um, inner corner at %.2f, %.2f um, spine %.2f um" \
  $die_width $die_height $half_width $half_height $spine_width]
puts [format "floorplan: tile %.2f x %.2f um, east access %.2f um, band %.2f um above the tiles" \
  $width(tile) $height(tile) $east_access $band_height]

# TRACKS
# The kit's own tracks miss the cells' pin grid: the lower layers take the site width across
# and a third of the row height along, and TopMetal1 its real pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch $top_metal1_pitch -y_offset 1.64 -y_pitch $top_metal1_pitch
make_tracks TopMetal2 -x_offset 2.00 -x_pitch $top_metal2_pitch -y_offset 2.00 -y_pitch $top_metal2_pitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# TILES
for {set tile 0} {$tile < 4} {incr tile} {
  set x [expr {$tile_left + $tile * $tile_pitch}]
  place_macro -macro_name u_tile$tile -location [list $x $core_bottom] -orientation R0 -exact
}

# BAND STORE
# Bank b sits in row b / 4 and column b % 4. Rows 0 and 2 are mirrored so that their pins,
# on the macro's south edge, face up into the channel.
for {set bank 0} {$bank < 16} {incr bank} {
  set row [expr {$bank / 4}]
  set x [expr {$core_left + ($bank % 4) * $bank_pitch}]
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  place_macro -macro_name "g_bank\[$bank\].u_bank.u_macro" -location [list $x [lindex $bank_row_y $row]] -orientation $orientation -exact
}

# FEATURE STORE
# Macros 0 and 1 (features 0 to 255) form the lower row, mirrored to face up, and macros 2
# and 3 the upper row, with the sequencer between them. The block ends one macro gap short
# of the banks' east edge, so that the spine runs down to the band at its full width and
# global routing finds no sliver of free tracks beside it, and the sequencer's channel
# opens west into a strip that goes straight down to the scheduler and tile 0's west pins.
set feature_pitch [snap [expr {$width(feature) + $macro_gap}] $track_pitch_x]
set feature_left [expr {floor(($spine_left - $macro_gap - $feature_pitch - $width(feature)) / $track_pitch_x) * $track_pitch_x}]
for {set macro 0} {$macro < 4} {incr macro} {
  set x [expr {$feature_left + ($macro % 2) * $feature_pitch}]
  if {$macro < 2} {
    set y $feature_lower_y
    set orientation MX
  } else {
    set y $feature_upper_y
    set orientation R0
  }
  place_macro -macro_name "u_feature_store.g_macro\[$macro\].u_sram.u_macro" -location [list $x $y] -orientation $orientation -exact
}

# LINE STORE
# At the east end of the band under the notch, pins facing south to the builder. The hub's
# port queues for tiles 2 and 3 settle under the notch next to the inner corner, and the
# line store there cut the band to 248 um over them, which global routing could not carry.
set line_store_gap 11.34
set line_store_x [expr {floor(($core_right - $line_store_gap - $width(line_store)) / $track_pitch_x) * $track_pitch_x}]
set line_store_y [expr {$notch_core_y - $line_store_gap - $height(line_store)}]
place_macro -macro_name u_builder.u_line_store.u_macro -location [list $line_store_x $line_store_y] -orientation R0 -exact

# The band's density regions (the ring round the line store and the spine's foot) are set
# from the top of the band, so a taller tile row would reach into them.
set line_store_margin 30.00
set spine_foot 100.00
set macro_halo 3.78
foreach {bottom name} [list [expr {$line_store_y - $line_store_margin}] "line store's ring" \
    [expr {$half_height - $spine_foot}] "spine's foot"] {
  if {$bottom < $tile_top + $macro_halo} {
    error [format "floorplan: the %s starts at %.2f um, within the tile row's top at %.2f um and its halo" $name $bottom $tile_top]
  }
}

# ROWS
# Rows go from under the macros and their halos, and from strips too narrow or too low to
# take a grid strap (tile channels, macro gaps, the backs of the macro pairs), which the
# grid could not reach.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 25.0 -row_min_height 10.0

# BLOCKAGES
# The same strips are blocked for the placer. The spine takes only repeaters. The bank pin
# channels keep three rows on each side for the banks' registers, which are set there by
# hand, and the middle is held to a low density for ties and hold buffers, so that the
# band's logic stays in the band.
proc block_region {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

for {set tile 0} {$tile < 3} {incr tile} {
  set x [expr {$tile_left + $tile * $tile_pitch + $width(tile)}]
  block_region $x $core_bottom [expr {$x + $tile_channel}] $tile_top
}
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$core_left + $column * $bank_pitch + $width(bank)}]
  foreach row {0 1 2 3} {
    set y [lindex $bank_row_y $row]
    block_region $x $y [expr {$x + $macro_gap}] [expr {$y + $height(bank)}]
  }
}
block_region $core_left [expr {[lindex $bank_row_y 2] - $bank_back_gap}] $spine_left [lindex $bank_row_y 2]
block_region $core_left $feature_top $spine_left [lindex $bank_row_y 0]
foreach y [list $feature_lower_y $feature_upper_y] {
  set x [expr {$feature_left + $width(feature)}]
  block_region $x $y [expr {$feature_left + $feature_pitch}] [expr {$y + $height(feature)}]
}
# Wires from the sequencer come down the gap in the feature store's lower row, and global
# routing ran a track over at its mouth while cells stood there.
set mouth 7.20
block_region [expr {$feature_left + $width(feature) - $mouth}] $half_height [expr {$feature_left + $feature_pitch + $mouth}] $feature_lower_y
create_blockage -region [list $spine_left $half_height $notch_core_x $core_top] -max_density 20
# The bank buses fan out into the hub at the spine's foot, where global routing still ran
# a track or two over with the hub packed to the placer's density.
create_blockage -region [list $spine_left [expr {$half_height - $spine_foot}] [expr {$notch_core_x + $spine_foot}] $half_height] -max_density 40
# The strip west of the feature store carries the feature words and the sequencer's links
# down to the band, and overflowed by 92 gcell edges at global route while it held cells.
block_region $core_left $half_height $feature_left $feature_top
# The sequencer's channel drew band logic in as well, 807 nets' worth to the band below,
# and then overflowed at its west mouth.
create_blockage -region [list $feature_left [expr {$feature_lower_y + $height(feature)}] $spine_left $feature_upper_y] -max_density 35
create_blockage -region [list [expr {$line_store_x - $line_store_margin}] [expr {$line_store_y - $line_store_margin}] \
  $core_right $notch_core_y] -max_density 40
# The middle of each bank pin channel held 40% of logic from the band and the scheduler as well,
# whose wires then ran along the channel beside the banks' own and took it a track over.
set register_rows [expr {$macro_halo + 4 * $row_height}]
foreach row {0 2} {
  set y [expr {[lindex $bank_row_y $row] + $height(bank)}]
  create_blockage -region [list $core_left [expr {$y + $register_rows}] $spine_left [expr {$y + $bank_channel - $register_rows}]] -max_density 20
}

# PINS
# Pins are placed one by one on tracks, so that the notch edges can take them too.
set pin_length 1.00
set pin_layer Metal3
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}
proc place_column {names x y step} {
  foreach name $names {
    set track [expr {round($y / $::track_pitch_y) * $::track_pitch_y}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $track] -pin_size [list $::pin_length 0.20]
    set y [expr {$y + $step}]
  }
}

# The west edge holds, from south to north, the scan ports beside tile 0, the detection
# stream beside the scheduler, the clocks and resets just above the tile row, and AXI4-Lite
# beside the registers. The columns keep their published heights when the tile changes.
set west_x [expr {$pin_length / 2}]
set pin_step 2.52
place_column [port_names {scan_en test_mode scan_in* scan_out*}] $west_x 40.00 $pin_step
place_column [port_names {m_axis_det_*}] $west_x $detection_pins_y $pin_step
place_column [port_names {clk cfg_clk rst_n cfg_rst_n}] $west_x $clock_pins_y 10.08
place_column [port_names {s_axil_*}] $west_x $config_pins_y $pin_step

# The pixel stream enters on the notch's south edge just west of the line store, straight
# above the builder. The pins take Metal4, since this edge runs east-west.
set pixel_layer Metal4
set pixel_ports [port_names {s_axis_pix_*}]
set x [expr {$line_store_x - 40.00 - [llength $pixel_ports] * $pin_step}]
foreach name $pixel_ports {
  set track [expr {round($x / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name $name -layer $pixel_layer -location [list $track [expr {$half_height - $pin_length / 2}]] \
    -pin_size [list 0.20 $pin_length]
  set x [expr {$x + $pin_step}]
}

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue; $bterm getName }]
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# SAVE
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
