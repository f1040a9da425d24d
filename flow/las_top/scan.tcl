source $::env(FLOW_DIR)/common/scan_stitch.tcl

# The top's scan outputs run from chain ends anywhere in the spine to the
# south pins, and the repairs leave these nets alone, since case analysis
# holds them in the layout's constraints. Their port buffers are sized for
# the length: the stitch's BUFx2 left up to 366 ps of slew at the port.
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_out_buffer_* [$inst getName]] } {
    $inst setDoNotTouch 0
    $inst swapMaster $strong_buffer
    $inst setDoNotTouch 1
  }
}

# The enable tree's leaves drive up to 24 scan-enable pins each, and at the
# west end, among the write port's register and its hold buffers, the wires
# to them are long: BUFx4 leaves reached 336 ps of slew there. The top's
# leaves are BUFx8.
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_en_tree_0_* [$inst getName]] } {
    $inst setDoNotTouch 0
    $inst swapMaster $leaf_buffer
    $inst setDoNotTouch 1
  }
}
