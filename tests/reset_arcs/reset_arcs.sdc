# CLOCKS
source constraints/grades.tcl
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0.00 $clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# RESETS
set_max_delay 3.00 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# AXI4-LITE
set_output_delay -clock cfg_clk -max 6.60 [get_ports s_axil_awready]
set_output_delay -clock cfg_clk -min 0.00 [get_ports s_axil_awready]
