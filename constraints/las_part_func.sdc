set partition [file join [file dirname [info script]] las_part]

source $partition/core_clock.sdc
source $partition/derates.sdc

# functional mode: the clock mux passes core_clk, and scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock mux ignores the deselected clock, but the gates that build it may still
# show an arc from that input, so it is held.
set_case_analysis 0 [get_ports scan_clk]

# The scan inputs have no clock outside shift mode, and with scan_en held at 0 the flops
# never select them, so they are bounded like other asynchronous inputs.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 943
set_false_path -hold -from [get_ports scan_in*]

source $partition/electrical.sdc
source /opt/signoff/sdc.tcl
source $partition/spine_ports.sdc
