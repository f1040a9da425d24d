# reg_clk is asynchronous to core_clk, and the register port crosses only through its
# request and acknowledge synchronizers with the data held. Each way is bounded to one
# core_clk period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 943
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 943
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# jtag_tck is asynchronous to core_clk: the memory-test controls and status cross through
# synchronizers, bounded to one core_clk period each way and without a hold check
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk] 943
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck] 943
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# core_rst_n has no clock outside and only its two-flop synchronizer samples it, so it is
# bounded to one core_clk period and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 943
set_false_path -hold -from [get_ports core_rst_n]
