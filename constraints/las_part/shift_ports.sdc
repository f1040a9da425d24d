set scan_arrival [at_mean_arrival scan_clk]

# case analysis holds the functional clock and the scan controls
set shift_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk scan_clk scan_mode scan_en}} {
        lappend shift_inputs $port
    }
}
set shift_outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 4000 $shift_inputs
set_input_delay {*}$scan_arrival -min 0 $shift_inputs
set_output_delay {*}$scan_arrival -max 4000 $shift_outputs
set_output_delay {*}$scan_arrival -min 0 $shift_outputs
