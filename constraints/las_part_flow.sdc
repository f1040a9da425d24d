set partition [file join [file dirname [info script]] las_part]

source $partition/core_clock.sdc
source $partition/derates.sdc

# Layout constraints: the functional mode with scan_en left free. The clock mux still
# passes core_clk, so the shift paths from each flop to the next one's scan input are
# timed on the same tree and get their hold repair; the sign-off modes hold scan_en by
# case analysis.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]

source $partition/electrical.sdc
source /opt/signoff/sdc.tcl
source $partition/spine_ports.sdc

# scan_en is steady for several shift cycles before and after each capture, so it is
# given the whole period rather than the spine budget
# With scan_en free the scan inputs feed the chains' first flops on the core clock, so
# they are timed as the other spine inputs are, for hold repair.
set_input_delay {*}$core_arrival -max $spine_input [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
