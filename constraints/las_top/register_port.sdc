set register_arrival [port_clock reg_clk]

# the port's reset comes synchronous to reg_clk and is timed with the port
set register_inputs [get_ports {reg_rst_n reg_valid reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register_arrival -max 2000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 2000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs
