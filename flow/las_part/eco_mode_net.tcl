# The layout's constraints hold scan_mode at 0, so no repair sees its net. Its
# loads (the clock mux's select, the chain-end gates and the banks' enables)
# were left at 343 ps of slew at SS against the library's 320 ps (run 15). The
# net is repaired here with the case analysis lifted, then held again.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]
