# Hold repair at the top pads about 1,100 write-port inputs, and the HB delay
# cells give that delay in about half the area of buffers. They are slow as
# buffers on setup paths and as the input buffers that sign-off looks for,
# so the global route's repair frees them for hold alone.
set ::las_hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* \
  */HB4xp67_ASAP7_75t_*}]

proc ::repair_timing_helper { args } {
  repair_timing -setup {*}$args -verbose
  unset_dont_use $::las_hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args -verbose
  set_dont_use $::las_hold_cells
}
