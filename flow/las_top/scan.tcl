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
