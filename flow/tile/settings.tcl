# DESIGN
set design allier_tile
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# FLOORPLAN
set site CoreSite
set core_utilization 0.54      ;# synthesized cells, as their scan twins, over the core
set utilization_tolerance 0.01
set placed_utilization_max 0.60  ;# port and repair buffers come on top
set final_utilization_max 0.70   ;# the clock tree and the hold delay cells come on top
set release_core {148 1679}    ;# rows and sites of release 1.6 and 1.7
set freeze_core {149 1696}     ;# rows and sites of the RTL freeze
set release_core_utilization_max 0.55
set core_margin_x 4.80         ;# ten sites
set core_margin_y 3.78         ;# one row
set track_pitch_x 0.48
set track_pitch_y 0.42

# PINS
set edge_pin_layer Metal3
set north_pin_layer Metal2
set pin_length 1.00
set pin_fill 0.80              ;# share of a core edge that a pin column may spread over

# SCAN
set scan_chains 4
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# POWER GRID
set rail_width 0.44
set strap4_width 1.80
set strap5_width 2.20
set strap_pitch 50.40
set strap_offset 10.08

# PLACEMENT
set place_density 0.64

# SPARES
set spare_pitch 112.0          ;# checkerboard pitch for about 2% of the cell area
set spare_reach 200.0          ;# largest distance from a register to a cluster's centre
set spare_gate_clearance 15.0  ;# from the input ports' gates, for their diodes
set spare_allowance 10.0       ;# um short of the reach, for detailed placement's moves

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal4

# ANTENNAS
set port_diode_cell sg13g2_antennanp
set port_diode_reach 12.0      ;# um from a port gate to its diode, centre to centre (three rows)
