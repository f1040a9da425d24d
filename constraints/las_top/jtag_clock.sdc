create_clock -name jtag_tck -period 10000 [get_ports jtag_tck]
set_clock_uncertainty -setup 300 [get_clocks jtag_tck]
set_clock_uncertainty -hold 8 [get_clocks jtag_tck]
