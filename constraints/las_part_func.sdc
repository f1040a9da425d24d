set partition [file join [file dirname [info script]] las_part]

source $partition/core_clock.sdc
source $partition/derates.sdc

# functional mode: the clock mux passes core_clk, and scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock mux ignores the deselected clock, but the gates that build it may still
# show an arc from that input, so it is held.
set_case_analysis 0 [get_ports scan_clk]

source $partition/electrical.sdc
source /opt/signoff/sdc.tcl
source $partition/spine_ports.sdc
