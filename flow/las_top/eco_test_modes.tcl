# Capture and shift clock the core, register-port and TAP domains from the
# same phase, so the register port's crossings, which the layout's
# constraints bound without a hold check, become hold paths there. The
# capture mode's constraints take the place of the layout's in this session
# and its hold is repaired. Shift adds no hold path that capture lacks: in
# both, the same endpoints missed before this stage.
set_mode capture
read_sdc [file join $::env(FLOW_DIR) .. constraints las_top_capture.sdc]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
