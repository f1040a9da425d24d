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

# The scan inputs have no clock outside shift mode, and with scan_en held at 0 the flops
# never select them, so they are bounded like other asynchronous inputs.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 943
set_false_path -hold -from [get_ports scan_in*]

# Outside shift mode each chain end is gated with scan_mode, so the scan outputs
# are held at 0; those of the partitions' chains pass through the top, and are
# bounded the same way.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 943
set_false_path -hold -to [get_ports scan_out*]

source $top/electrical.sdc
source /opt/signoff/sdc.tcl
source $top/write_port.sdc
source $top/read_port.sdc
source $top/register_port.sdc
source $top/jtag_port.sdc
source $top/crossings.sdc
