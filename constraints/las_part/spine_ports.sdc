# The top's worst paths into and out of a partition take about 350 ps at SS with 5%
# derate: the west-end register, the 4:1 lane steering and up to 330 um of buffered
# spine (the read page leaves a register of the read pipeline, so it takes less), and
# 330 um of spine, the credit counter and the setup of the top's register. Inside, a
# beat's entry logic (bank start, lane offset, pending bits) takes about 280 ps from
# the pin, and an output register about 115 ps to its pin. Inputs at 550 ps and outputs
# at 600 ps leave the partition 943 - 28 - 550 = 365 ps and 315 ps, and the top 200 ps
# and 250 ps beyond its paths.
set spine_input 550
set spine_output 600

set core_arrival [at_mean_arrival core_clk]

# write port
set write_inputs [get_ports {wr_valid wr_page* wr_slot* wr_vertex_group wr_mask* wr_data* wr_last}]
set write_outputs [get_ports {wr_credit* wr_complete*}]
set_input_delay {*}$core_arrival -max $spine_input $write_inputs
set_input_delay {*}$core_arrival -min 0 $write_inputs
set_output_delay {*}$core_arrival -max $spine_output $write_outputs
set_output_delay {*}$core_arrival -min 0 $write_outputs

# read port
set read_inputs [get_ports {rd_valid rd_page* rd_vertex_a* rd_vertex_b* rd_group*}]
set read_outputs [get_ports {rd_resp_valid rd_resp_data*}]
set_input_delay {*}$core_arrival -max $spine_input $read_inputs
set_input_delay {*}$core_arrival -min 0 $read_inputs
set_output_delay {*}$core_arrival -max $spine_output $read_outputs
set_output_delay {*}$core_arrival -min 0 $read_outputs

# memory test, reset and copy number
set control_inputs [get_ports {bist_select bist_start core_rst_n part_id*}]
set control_outputs [get_ports {bist_done bist_fail*}]
set_input_delay {*}$core_arrival -max $spine_input $control_inputs
set_input_delay {*}$core_arrival -min 0 $control_inputs
set_output_delay {*}$core_arrival -max $spine_output $control_outputs
set_output_delay {*}$core_arrival -min 0 $control_outputs
