# Capture and shift clock the core, register-port and TAP domains from the
# same phase, so the register port's crossings, which the layout's
# constraints bound without a hold check, become hold paths there. Shift
# adds no hold path that capture lacks: in both, the same endpoints missed
# before this stage.
#
# Both modes are timed in this session, so that hold repair in capture keeps
# the functional mode's setup: with capture alone, its padding took 110 ps
# of setup from the read port's request registers. The first mode named
# takes over the scenes and wires of the layout's constraints.
set_mode func
read_sdc $::env(LAS_SDC)
set_propagated_clock [all_clocks]

set_mode capture
read_spef -name capture_wires $::env(RESULTS_DIR)/5_4_eco_before.spef
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES) -spef capture_wires
read_sdc [file join $::env(FLOW_DIR) .. constraints las_top_capture.sdc]
set_propagated_clock [all_clocks]

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
