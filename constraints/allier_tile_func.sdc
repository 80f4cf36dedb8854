# CLOCK
source constraints/grades.tcl
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# Scan shift is timed in its own mode, so functional timing holds the enable low. The layout
# flow sets scan_enable_free to leave it open, so that repair also sees the shift paths.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# FORWARD AND RETURN CHAIN
# A hop gives the launching tile 2.30 ns and the capturing tile 3.70 ns. The early bound
# assumes that the top keeps the tiles' clock arrivals within 0.15 ns of each other.
set chain_inputs [get_ports {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready}]
set chain_outputs [get_ports {fwd_in_ready fwd_out_valid fwd_out_kind fwd_out_data[*] ret_in_ready ret_out_valid ret_out_data[*]}]
set chain_input_max [format %.3f [expr {$clk_period - 0.22 - 3.70}]]
set chain_output_max [format %.3f [expr {$clk_period - 0.22 - 2.30}]]
set_input_delay {*}$outside -max $chain_input_max $chain_inputs
set_input_delay {*}$outside -min $chain_hold_bound $chain_inputs
set_output_delay {*}$outside -max $chain_output_max $chain_outputs
set_output_delay {*}$outside -min 0.00 $chain_outputs

# SCAN CHAIN
set_input_delay {*}$outside -max $chain_input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $chain_hold_bound [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# CORNER PORTS
set corner_max [format %.3f [expr {$clk_period - 0.22 - 1.50}]]
set_input_delay {*}$outside -max $corner_max [get_ports {cp_rsp_valid[*] cp_rsp_data[*] cp_credit[*]}]
set_input_delay {*}$outside -min 0.00 [get_ports {cp_rsp_valid[*] cp_rsp_data[*] cp_credit[*]}]
set_output_delay {*}$outside -max $corner_max [get_ports {cp_req_valid[*] cp_req_bank[*] cp_req_addr[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {cp_req_valid[*] cp_req_bank[*] cp_req_addr[*]}]

# RESET AND SCAN ENABLE
set_input_delay {*}$outside -max [format %.3f [expr {$clk_period - 0.22 - 3.50}]] [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0.00 [get_ports {rst_n scan_en}]
