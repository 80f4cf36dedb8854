source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives the same 25 MHz shift clock on both clock ports.
create_clock -name clk -period 40.00 [get_ports clk]
create_clock -name cfg_clk -period 40.00 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROL
# Shift holds the synchroniser bypass high.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts; with the bypass on they reach every
# register's reset pin directly, and they are timed through the synchronisers in func.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CORE CHAINS (clk)
# Chains 0 to 3 run through the tiles and 4 to 6 through the core's own registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.00 $core_scan_in
set_input_delay {*}$outside -min 0.00 $core_scan_in
set_output_delay {*}$outside -max 10.00 $core_scan_out
set_output_delay {*}$outside -min 0.00 $core_scan_out

# CONFIGURATION CHAIN (cfg_clk)
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 10.00 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.00 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.00 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[7]}]

# SCAN ENABLE (clk, cfg_clk)
# Shift leaves the enable free, so that its tree is timed to every SCE pin in the core, the
# configuration registers and the tiles. It keeps the scan ports' quarter of the period.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.00 [get_ports scan_en]
set_input_delay {*}$outside -min 0.00 [get_ports scan_en]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 10.00 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.00 -add_delay [get_ports scan_en]

# FUNCTIONAL PORTS
# Their registers hold shifted data while the tester masks the pins, so they keep their
# functional budgets against the slower shift clock. Sign-off holds every port budget against
# the registers' mean clock arrival, so these count from it too.
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.60 $pixel_inputs
set_input_delay {*}$outside -min 0.00 $pixel_inputs
set_output_delay {*}$outside -max 2.60 [get_ports s_axis_pix_tready]
set_output_delay {*}$outside -min 0.00 [get_ports s_axis_pix_tready]
set detection_outputs [get_ports {m_axis_det_tdata[*] m_axis_det_tvalid}]
set_output_delay {*}$outside -max 3.60 $detection_outputs
set_output_delay {*}$outside -min 0.00 $detection_outputs
set_input_delay {*}$outside -max 3.60 [get_ports m_axis_det_tready]
set_input_delay {*}$outside -min 0.00 [get_ports m_axis_det_tready]

set outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
  s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max 6.60 $axil_inputs
set_input_delay {*}$outside -min 0.00 $axil_inputs
set_output_delay {*}$outside -max 6.60 $axil_outputs
set_output_delay {*}$outside -min 0.00 $axil_outputs
