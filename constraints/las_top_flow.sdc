set top [file join [file dirname [info script]] las_top]

source $top/core_clock.sdc
source $top/register_clock.sdc
source $top/jtag_clock.sdc
source $top/scan_clocks.sdc
source $top/derates.sdc

# Layout constraints: the functional mode with scan_en left free. The clock muxes still
# pass core_clk and reg_clk, so the shift paths from each flop to the next one's scan
# input are timed on the same trees and get their hold repair; the sign-off modes hold
# scan_en by case analysis.
set_case_analysis 0 [get_ports scan_mode]

# The shift phases stay live, although the muxes stop them, because each one clocks
# its partition's chains straight from its port: the partitions' chain ports are timed
# against their phase below, as in shift mode, so that the long way from the south pins
# to a partition's clock pin gets a tree and its scan inputs their hold repair. The
# phases meet the functional clocks only through the partitions' views, which carry
# the arcs of both clock pins; in the functional modes the phases are held, so those
# paths are not timed here either.
set_false_path -from [get_clocks {core_clk reg_clk jtag_tck}] -to [get_clocks scan_clk_phase*]
set_false_path -from [get_clocks scan_clk_phase*] -to [get_clocks {core_clk reg_clk jtag_tck}]

source $top/electrical.sdc
source /opt/signoff/sdc.tcl
source $top/port_clock.sdc
source $top/write_port.sdc
source $top/read_port.sdc
source $top/register_port.sdc
source $top/jtag_port.sdc
source $top/crossings.sdc

# The top's own chains (0 to 19) are timed against the core clock with the write port's
# budget, so that each chain's first flop is repaired like any other input, and the
# partitions' chains (20 + 12 k to 31 + 12 k for partition k) against their own phase
# with the shift budget. scan_en is steady for several shift cycles before and after
# each capture, so it is given the whole period.
set top_chains 20
set part_chains 12
set top_inputs {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    lappend top_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_arrival -max 425 [get_ports $top_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $top_inputs]
foreach phase {0 1 2 3} {
    set chain_inputs {}
    set chain_outputs {}
    set first [expr {$top_chains + $part_chains * $phase}]
    for {set chain $first} {$chain < $first + $part_chains} {incr chain} {
        lappend chain_inputs "scan_in\[$chain\]"
        lappend chain_outputs "scan_out\[$chain\]"
    }
    set phase_arrival [port_clock scan_clk_phase$phase]
    set_input_delay {*}$phase_arrival -max 4000 [get_ports $chain_inputs]
    set_input_delay {*}$phase_arrival -min 0 [get_ports $chain_inputs]
    set_output_delay {*}$phase_arrival -max 4000 [get_ports $chain_outputs]
    set_output_delay {*}$phase_arrival -min 0 [get_ports $chain_outputs]
}
set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
