set jtag_arrival [port_clock jtag_tck]

# jtag_trst_n clears the TAP at once, and its release is timed against jtag_tck
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$jtag_arrival -max 4000 $jtag_inputs
set_input_delay {*}$jtag_arrival -min 0 $jtag_inputs
set_output_delay {*}$jtag_arrival -max 4000 [get_ports jtag_tdo]
set_output_delay {*}$jtag_arrival -min 0 [get_ports jtag_tdo]
