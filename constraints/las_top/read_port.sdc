set core_arrival [port_clock core_clk]

set read_inputs [get_ports -filter "direction == input" rd_*]
set read_outputs [get_ports -filter "direction == output" rd_*]
set_input_delay {*}$core_arrival -max 613 $read_inputs
set_input_delay {*}$core_arrival -min 0 $read_inputs
set_output_delay {*}$core_arrival -max 613 $read_outputs
set_output_delay {*}$core_arrival -min 0 $read_outputs
