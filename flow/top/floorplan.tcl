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

# TILE ROW
# West access holds the vertical wires into tile 0's west pins. The channels between the
# tiles carry the chain wires straight across and hold no cells.
set core_margin_x 10.08
set core_margin_y 11.34
set west_access 163.20
set tile_channel 19.20
set east_access 10.08
set core_left $core_margin_x
set core_bottom $core_margin_y
set tile_left [expr {$core_left + $west_access}]
set tile_pitch [expr {$width(tile) + $tile_channel}]
set core_right [expr {$tile_left + 4 * $width(tile) + 3 * $tile_channel + $east_access}]
set tile_top [expr {$core_bottom + $height(tile)}]

# BAND ABOVE THE TILES
# The band holds the top's own logic, the feature store (two rows face to face around the
# sequencer's channel, at the top of the band) and the line store at the inner corner.
set band_height 620.10
set feature_gap_top 37.80
set feature_channel 75.60
set macro_gap 4.80
set notch_core_y [expr {$core_bottom + [snap [expr {$tile_top + $band_height - $core_bottom}] $row_height]}]

# NW QUADRANT
# Four rows of four banks. Rows 0 and 1 face each other across one pin channel, and rows 2
# and 3 across the other. Both channels open east into the spine along the notch.
set bank_gap_bottom 18.90
set bank_channel 60.48
set bank_back_gap 7.56
set bank_gap_top 7.56
set spine_width 158.40
set bank_pitch [expr {$width(bank) + $macro_gap}]
set spine_left [expr {$core_left + 4 * $width(bank) + 3 * $macro_gap}]
set notch_core_x [expr {$spine_left + $spine_width}]
set bank_row_y [list [expr {$notch_core_y + $bank_gap_bottom}]]
lappend bank_row_y [expr {[lindex $bank_row_y 0] + $height(bank) + $bank_channel}]
lappend bank_row_y [expr {[lindex $bank_row_y 1] + $height(bank) + $bank_back_gap}]
lappend bank_row_y [expr {[lindex $bank_row_y 2] + $height(bank) + $bank_channel}]
set core_top [expr {$core_bottom + [snap [expr {[lindex $bank_row_y 3] + $height(bank) + $bank_gap_top - $core_bottom}] $row_height]}]

# OUTLINE
# The die is the bounding box less its northeast corner, which the scaler partition takes.
set die_right [expr {$core_right + $core_margin_x}]
set die_top [expr {$core_top + $core_margin_y}]
set notch_die_x [expr {$notch_core_x + $core_margin_x}]
set notch_die_y [expr {$notch_core_y + $core_margin_y}]
set die [list 0 0 $die_right 0 $die_right $notch_die_y $notch_die_x $notch_die_y $notch_die_x $die_top 0 $die_top]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_core_y \
  $notch_core_x $notch_core_y $notch_core_x $core_top $core_left $core_top]
initialize_floorplan -site $site -die_area $die -core_area $core
puts [format "floorplan: box %.2f x %.2f um, notch x > %.2f and y > %.2f um" $die_right $die_top $notch_die_x $notch_die_y]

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
# and 3 the upper row, with the sequencer between them. The block ends one channel short of
# the spine, so that the bank buses come down the spine into the band clear of it.
set feature_top [expr {$notch_core_y - $feature_gap_top}]
set feature_upper_y [expr {$feature_top - $height(feature)}]
set feature_lower_y [expr {$feature_upper_y - $feature_channel - $height(feature)}]
set feature_pitch [snap [expr {$width(feature) + $macro_gap}] $track_pitch_x]
set feature_left [expr {$spine_left - $tile_channel - $feature_pitch - $width(feature)}]
set feature_left [expr {floor($feature_left / $track_pitch_x) * $track_pitch_x}]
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
# Under the notch near the inner corner, pins facing south to the builder. It keeps the
# spine's width clear east of the spine's foot, where the bank buses turn into the hub.
set line_store_x [snap [expr {$notch_core_x + $spine_width}] $track_pitch_x]
set line_store_y [expr {$notch_core_y - $feature_gap_top - $height(line_store)}]
place_macro -macro_name u_builder.u_line_store.u_macro -location [list $line_store_x $line_store_y] -orientation R0 -exact

# ROWS
# Rows go from under the macros and their halos, and from strips too narrow or too low to
# take a grid strap (tile channels, macro gaps, the backs of the bank pairs), which the grid
# could not reach.
set macro_halo 3.78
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
foreach y [list $feature_lower_y $feature_upper_y] {
  set x [expr {$feature_left + $width(feature)}]
  block_region $x $y [expr {$feature_left + $feature_pitch}] [expr {$y + $height(feature)}]
}
create_blockage -region [list $spine_left $notch_core_y $notch_core_x $core_top] -max_density 20
# The strip between the feature store and bank row 0 takes the hub's read multiplexers, which
# global placement packed against the spine until the strip's horizontal tracks overflowed.
create_blockage -region [list $core_left $feature_top $spine_left [lindex $bank_row_y 0]] -max_density 30
# The line store's corners saw the same with the builder and hub packed round them.
set line_store_margin 30.00
create_blockage -region [list [expr {$line_store_x - $line_store_margin}] [expr {$line_store_y - $line_store_margin}] \
  [expr {$line_store_x + $width(line_store) + $line_store_margin}] $notch_core_y] -max_density 40
set register_rows [expr {$macro_halo + 4 * $row_height}]
foreach row {0 2} {
  set y [expr {[lindex $bank_row_y $row] + $height(bank)}]
  create_blockage -region [list $core_left [expr {$y + $register_rows}] $spine_left [expr {$y + $bank_channel - $register_rows}]] -max_density 40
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
# stream beside the scheduler, the clocks and resets level with the trunk above the tiles,
# and AXI4-Lite beside the registers.
set west_x [expr {$pin_length / 2}]
set pin_step 2.52
place_column [port_names {scan_en test_mode scan_in* scan_out*}] $west_x 40.00 $pin_step
place_column [port_names {m_axis_det_*}] $west_x [expr {$tile_top - 200.00}] $pin_step
place_column [port_names {clk cfg_clk rst_n cfg_rst_n}] $west_x [expr {$tile_top + 20.00}] 10.08
place_column [port_names {s_axil_*}] $west_x [expr {$tile_top + 80.00}] $pin_step

# The pixel stream enters on the notch-facing edge of the band store, just above the inner corner.
place_column [port_names {s_axis_pix_*}] [expr {$notch_die_x - $pin_length / 2}] [expr {$notch_die_y + 20.00}] $pin_step

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue; $bterm getName }]
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# SAVE
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
