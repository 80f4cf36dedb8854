# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cp_req_valid[*] cp_req_bank[*] cp_req_addr[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HOLD BOUND OF THE CHAIN AND SCAN INPUTS
# Hold binds at the fast corner, where the top's clock paths are shorter, so its early bound
# is smaller. Sign-off names the corner of each session. The layout flow loads both corners
# in one session and takes the fast bound, which sign-off checks the slow corner against.
set chain_hold_bound -0.29
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE ne "fast"} {
  set chain_hold_bound -0.40
}

# SCAN CHAIN
set_input_delay {*}$outside -max 36.08 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $chain_hold_bound [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 37.48 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# FORWARD AND RETURN CHAIN
# The flops behind these ports shift, so the ports keep the functional allowances at this period.
set chain_inputs [get_ports {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready}]
set chain_outputs [get_ports {fwd_in_ready fwd_out_valid fwd_out_kind fwd_out_data[*] ret_in_ready ret_out_valid ret_out_data[*]}]
set_input_delay {*}$outside -max 36.08 $chain_inputs
set_input_delay {*}$outside -min $chain_hold_bound $chain_inputs
set_output_delay {*}$outside -max 37.48 $chain_outputs
set_output_delay {*}$outside -min 0.00 $chain_outputs

# CORNER PORTS
set_input_delay {*}$outside -max 38.28 [get_ports {cp_rsp_valid[*] cp_rsp_data[*] cp_credit[*]}]
set_input_delay {*}$outside -min 0.00 [get_ports {cp_rsp_valid[*] cp_rsp_data[*] cp_credit[*]}]
set_output_delay {*}$outside -max 38.28 [get_ports {cp_req_valid[*] cp_req_bank[*] cp_req_addr[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {cp_req_valid[*] cp_req_bank[*] cp_req_addr[*]}]

# RESET
set_input_delay {*}$outside -max 36.28 [get_ports rst_n]
set_input_delay {*}$outside -min 0.00 [get_ports rst_n]

# SCAN ENABLE
# Shift leaves the enable free, so that its tree is timed to every SCE pin. It gets the
# top's quarter of the shift period.
set_input_delay {*}$outside -max 10.00 [get_ports scan_en]
set_input_delay {*}$outside -min 0.00 [get_ports scan_en]
