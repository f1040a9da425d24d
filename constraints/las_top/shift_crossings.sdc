# jtag_tck is asynchronous to the shift phases. The memory-test controls and status cross
# between the TAP and the top's core domain, which shifts on phase 0, through the same
# synchronizers as in functional mode and with the same bound, without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks scan_clk_phase0] 943
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk_phase0] -to [get_clocks jtag_tck] 943
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks scan_clk_phase0]
set_false_path -hold -from [get_clocks scan_clk_phase0] -to [get_clocks jtag_tck]
