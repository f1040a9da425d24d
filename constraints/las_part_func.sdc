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

# Outside shift mode the scan inputs carry nothing that is captured (scan_en is 0): they
# are bounded by the specification's scan-port budget, 4 ns, without clock latency and
# without a hold check, as at the top (the plan, "Timing budgets"). The scan outputs are
# gated to 0 by scan_mode here, so no path reaches them.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 4000
set_false_path -hold -from [get_ports scan_in*]
