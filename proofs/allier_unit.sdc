create_clock -name clk -period 7.30 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
