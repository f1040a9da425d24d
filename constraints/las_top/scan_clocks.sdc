# The test clock controller sends one 100 MHz shift clock in four phases, so the phases
# are timed together. Phase k reaches partition k, and phase 0 the top as well.
foreach phase {0 1 2 3} {
    set rise [expr {2500 * $phase}]
    create_clock -name scan_clk_phase$phase -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk_phase$phase]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk_phase*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_phase*]
