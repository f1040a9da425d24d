# In shift and capture the partition is clocked from scan_clk, whose way to the
# clock mux is not the core clock's, and its ports count from scan_clk's mean
# arrival. The layout's constraints time the scan inputs against the core clock
# only, so the chains' first flops can miss hold against scan_clk: with the SLVT
# tree, scan_in[6] missed by 2 fs at FF in both modes (run 13, before this stage).
#
# Both modes are timed in this session, so that hold repair in capture keeps the
# functional mode's setup; capture holds every hold path that shift has, since
# the SI hold checks stand whatever scan_en is. The first mode named takes over
# the scenes and wires of the layout's constraints.
set_mode func
read_sdc $::env(LAS_SDC)
set_propagated_clock [all_clocks]

set_mode capture
read_spef -name capture_wires $::env(RESULTS_DIR)/5_4_eco_before.spef
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES) -spef capture_wires
read_sdc [file join $::env(FLOW_DIR) .. constraints las_part_capture.sdc]
set_propagated_clock [all_clocks]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
