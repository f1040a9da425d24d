set partition [file join [file dirname [info script]] las_part]

source $partition/scan_clock.sdc
source $partition/derates.sdc

# capture mode: the clock mux passes scan_clk, and the flip-flops take their
# functional inputs for one capture pulse between shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock mux ignores the deselected clock, but the gates that build it may still
# show an arc from that input, so it is held.
set_case_analysis 0 [get_ports core_clk]

source $partition/electrical.sdc
source /opt/signoff/sdc.tcl
source $partition/shift_ports.sdc
