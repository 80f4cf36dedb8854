source /opt/signoff/sdc.tcl

# CLOCKS
# cfg_clk is clk divided by two upstream, rising edges aligned, so the two are timed together.
source constraints/grades.tcl
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0.00 $clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROL
# Functional mode holds the synchroniser bypass low. Scan shift is timed in its own mode, so
# the enable is held low too, except where the layout flow sets scan_enable_free to let repair
# see the shift paths.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PIXEL INPUT (clk)
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.60 $pixel_inputs
set_input_delay {*}$outside -min 0.00 $pixel_inputs
set_output_delay {*}$outside -max 2.60 [get_ports s_axis_pix_tready]
set_output_delay {*}$outside -min 0.00 [get_ports s_axis_pix_tready]

# DETECTION OUTPUT (clk)
set detection_outputs [get_ports {m_axis_det_tdata[*] m_axis_det_tvalid}]
set_output_delay {*}$outside -max 3.60 $detection_outputs
set_output_delay {*}$outside -min 0.00 $detection_outputs
set_input_delay {*}$outside -max 3.60 [get_ports m_axis_det_tready]
set_input_delay {*}$outside -min 0.00 [get_ports m_axis_det_tready]

# AXI4-LITE (cfg_clk)
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
  s_axil_rresp[*] s_axil_rvalid}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 6.60 $axil_inputs
set_input_delay {*}$outside -min 0.00 $axil_inputs
set_output_delay {*}$outside -max 6.60 $axil_outputs
set_output_delay {*}$outside -min 0.00 $axil_outputs

# RESETS
# Each reset is asynchronous and reaches only the first stage of its own synchroniser, so the
# path is bounded as a wire instead of a cycle and has no hold check.
set_max_delay 3.00 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# SCAN (clk, cfg_clk)
# With scan_en low the chains carry no functional data. Their ports keep a quarter of the
# period, as in shift. Sign-off holds every port budget against the registers' mean clock
# arrival, so these count from it too.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [format %.4f [expr {$clk_period / 4}]] $core_scan_in
set_input_delay {*}$outside -min 0.000 $core_scan_in
set_output_delay {*}$outside -max [format %.4f [expr {$clk_period / 4}]] $core_scan_out
set_output_delay {*}$outside -min 0.000 $core_scan_out
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max [format %.3f [expr {$cfg_clk_period / 4}]] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.00 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [format %.3f [expr {$cfg_clk_period / 4}]] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[7]}]
