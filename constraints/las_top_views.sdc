set top [file join [file dirname [info script]] las_top]

# Constraints of the top's timing views for chip integration, in functional
# mode. They are those of las_top_func.sdc without the driving cell, which
# the views would count into every arc; the chip's own drivers replace it.
source $top/core_clock.sdc
source $top/register_clock.sdc
source $top/jtag_clock.sdc
source $top/derates.sdc

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk_phase*]

# the scan ports' bound outside shift mode, as in las_top_func.sdc
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 4000
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 4000
set_false_path -hold -to [get_ports scan_out*]

set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
source $top/port_clock.sdc
source $top/write_port.sdc
source $top/read_port.sdc
source $top/register_port.sdc
source $top/jtag_port.sdc
source $top/crossings.sdc
