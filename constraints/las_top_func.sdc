set top [file join [file dirname [info script]] las_top]

source $top/core_clock.sdc
source $top/register_clock.sdc
source $top/jtag_clock.sdc
source $top/derates.sdc

# functional mode: the clock muxes pass core_clk and reg_clk, and scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock muxes ignore the deselected clocks, but the gates that build them may
# still show an arc from those inputs, so they are held.
set_case_analysis 0 [get_ports scan_clk_phase*]

# Outside shift mode the scan ports carry nothing that is captured: scan_en is 0, so no
# flop selects its scan input, and scan_mode gates every chain's end to 0. They are
# bounded by the specification's scan-port budget, 4 ns, from the scan inputs to the
# chains' first flops and from the chains' last flops to the scan outputs, without
# clock latency and without a hold check (the plan, "Timing budgets"). The partitions'
# own constraints bound their scan ports alike.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 4000
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 4000
set_false_path -hold -to [get_ports scan_out*]

source $top/electrical.sdc
source /opt/signoff/sdc.tcl
source $top/port_clock.sdc
source $top/write_port.sdc
source $top/read_port.sdc
source $top/register_port.sdc
source $top/jtag_port.sdc
source $top/crossings.sdc
