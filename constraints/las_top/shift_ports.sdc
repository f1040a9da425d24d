# Chains 0 to 19 are the top's and 20 + 12 k to 31 + 12 k partition k's. A chain's
# ports are timed against its own phase, and every other port against phase 0, but for
# the JTAG ports, the clocks and the ports that case analysis holds.
set top_chains 20
set part_chains 12

set phase_inputs(0) {}
set phase_outputs(0) {}
foreach phase {1 2 3} {
    set phase_inputs($phase) {}
    set phase_outputs($phase) {}
    set first [expr {$top_chains + $part_chains * $phase}]
    for {set chain $first} {$chain < $first + $part_chains} {incr chain} {
        lappend phase_inputs($phase) "scan_in\[$chain\]"
        lappend phase_outputs($phase) "scan_out\[$chain\]"
    }
}
set other_chains [concat $phase_inputs(1) $phase_inputs(2) $phase_inputs(3) $phase_outputs(1) $phase_outputs(2) $phase_outputs(3)]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match jtag_* $name] || [string match scan_clk_phase* $name]} continue
    if {$name in $other_chains || $name in {core_clk reg_clk scan_mode scan_en}} continue
    if {[get_property $port direction] eq "input"} {
        lappend phase_inputs(0) $name
    } else {
        lappend phase_outputs(0) $name
    }
}

foreach phase {0 1 2 3} {
    set arrival [port_clock scan_clk_phase$phase]
    set inputs [get_ports $phase_inputs($phase)]
    set outputs [get_ports $phase_outputs($phase)]
    set_input_delay {*}$arrival -max 4000 $inputs
    set_input_delay {*}$arrival -min 0 $inputs
    set_output_delay {*}$arrival -max 4000 $outputs
    set_output_delay {*}$arrival -min 0 $outputs
}
