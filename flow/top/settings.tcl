# DESIGN
set design allier_top
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# MACROS
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set line_store_master RM_IHPSG13_2P_256x32_c2_bm_bist
set feature_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters [list $bank_master $line_store_master $feature_master]
set tile_master allier_tile

# ROWS AND TRACKS
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_metal1_pitch 3.28      ;# width plus spacing; the platform's 2.28 puts tracks closer than the spacing rule
set top_metal2_pitch 4.00

# SCAN
# Chains 0 to 3 run through the tiles. The core's flops take chains 4 to 6 and the
# configuration flops chain 7.
set core_chains {4 5 6}
set config_chain 7
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_masters [dict values $scan_twins]
set synchroniser_first_stages {u_core_reset.first_stage* u_config_reset.u_sync.first_stage*}

# FLOORPLAN
# The outline was frozen with the RTL, and the tile row and the band fit inside it.
set frozen_die_width 3719.04       ;# bounding box of the L
set frozen_half_height 990.36      ;# height of the inner corner
set core_margin_x 10.08
set core_margin_y 11.34
set west_access 316.32             ;# tile 0's chain wires, and the scheduler's strip beside its pins
set tile_channel 19.20
set east_access_min 30.24          ;# narrowest east access laid out, with rows for tile 3's tie cells

# The west pin columns stay at their published heights (Allier-IIE integration notes, "Pins and
# supply straps"), whatever the tile's height.
set detection_pins_y 382.20        ;# lowest m_axis_det_* pin
set clock_pins_y 602.28            ;# clk, cfg_clk, rst_n, cfg_rst_n
set config_pins_y 661.92           ;# lowest s_axil_* pin

# PLACEMENT
set place_density 0.60

# SPARES
set spare_pitch 200.0
set spare_reach 200.0          ;# largest distance from a register to a cluster's centre
set spare_dense_reach 180.0    ;# the same for the scheduler, registers, AXI4-Lite slave and arbiters
set spare_dense_units {u_scheduler* u_regs* u_axil* u_hub.g_bank*u_arbiter*}
set spare_halo 3.78            ;# the macros' halo, as cut from the rows
set spare_allowance 5.0        ;# um short of the reach, for detailed placement's moves
set spare_mouth_inside 100.0   ;# bank pin channels kept clear of spares, from their east end
set spare_mouth_outside 50.0

# ROUTING
set min_signal_layer Metal2
set max_signal_layer TopMetal1
