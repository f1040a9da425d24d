set core_arrival [port_clock core_clk]

set write_inputs [get_ports -filter "direction == input" wr_*]
set write_outputs [get_ports -filter "direction == output" wr_*]
set_input_delay {*}$core_arrival -max 425 $write_inputs
set_input_delay {*}$core_arrival -min 0 $write_inputs
set_output_delay {*}$core_arrival -max 425 $write_outputs
set_output_delay {*}$core_arrival -min 0 $write_outputs
