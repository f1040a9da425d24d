set top [file join [file dirname [info script]] las_top]

source $top/scan_clocks.sdc
source $top/jtag_clock.sdc
source $top/derates.sdc

# shift mode: every clock mux passes its shift phase, and the scan flip-flops shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The clock muxes ignore the deselected clocks, but the gates that build them may
# still show an arc from those inputs, so they are held.
set_case_analysis 0 [get_ports {core_clk reg_clk}]

source $top/electrical.sdc
source /opt/signoff/sdc.tcl
source $top/port_clock.sdc
source $top/jtag_port.sdc
source $top/shift_ports.sdc
source $top/shift_crossings.sdc
