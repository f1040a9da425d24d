create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
