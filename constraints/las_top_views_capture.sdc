set top [file join [file dirname [info script]] las_top]

# Constraints of the top's timing views in capture mode. They are those of
# las_top_capture.sdc without the driving cell, which the views would count into
# every arc; the chip's own drivers replace it.
source $top/scan_clocks.sdc
source $top/jtag_clock.sdc
source $top/derates.sdc

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk reg_clk}]

set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
source $top/port_clock.sdc
source $top/jtag_port.sdc
source $top/shift_ports.sdc
source $top/shift_crossings.sdc
