set top [file join [file dirname [info script]] las_top]

source $top/core_clock.sdc
source $top/register_clock.sdc
source $top/jtag_clock.sdc
source $top/derates.sdc

# Layout constraints: the functional mode with scan_en left free. The clock muxes still
# pass core_clk and reg_clk, so the shift paths from each flop to the next one's scan
# input are timed on the same trees and get their hold repair; the sign-off modes hold
# scan_en by case analysis.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk_phase*]

source $top/electrical.sdc
source /opt/signoff/sdc.tcl
source $top/write_port.sdc
source $top/read_port.sdc
source $top/register_port.sdc
source $top/jtag_port.sdc
source $top/crossings.sdc

# The scan inputs are timed against the core clock with the write port's budget, so
# that each chain's first flop is repaired like any other input. scan_en is steady for
# several shift cycles before and after each capture, so it is given the whole period.
set_input_delay {*}$core_arrival -max 425 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
