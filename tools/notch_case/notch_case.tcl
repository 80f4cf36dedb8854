set platform /opt/orfs/flow/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog [file join [file dirname [info script]] notch_case.v]
link_design notch_case

# OUTLINE
# An L of 96 x 94.5 um whose notch is the northeast quarter.
set width 96.00
set height 94.50
set half_width 48.00
set half_height 47.25
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height] \
  -core_area [list 9.60 11.34 86.40 11.34 86.40 35.91 38.40 35.91 38.40 83.16 9.60 83.16]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# PINS
# a sits on the notch's south edge, b on its west edge, c and the outputs on the die's
# west edge. PIN_INSET moves a and b that far into the die.
set inset [expr {[info exists ::env(PIN_INSET)] ? $::env(PIN_INSET) : 0.0}]
place_pin -pin_name a -layer Metal4 -location [list 60.00 [expr {$half_height - 0.5 - $inset}]] -pin_size {0.20 1.00}
place_pin -pin_name b -layer Metal3 -location [list [expr {$half_width - 0.5 - $inset}] 60.06] -pin_size {1.00 0.20}
place_pin -pin_name c -layer Metal3 -location {0.50 30.24} -pin_size {1.00 0.20}
place_pin -pin_name x -layer Metal3 -location {0.50 20.16} -pin_size {1.00 0.20}
place_pin -pin_name y -layer Metal3 -location {0.50 25.20} -pin_size {1.00 0.20}
place_pin -pin_name z -layer Metal3 -location {0.50 35.28} -pin_size {1.00 0.20}

# ROUTE
global_placement -skip_io -density 0.3
detailed_placement
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
