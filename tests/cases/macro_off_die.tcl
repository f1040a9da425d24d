# bad input for the placed-level gate: the placed partition with one bank
# moved past the die's east edge, written as a database of its own
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 1000}] [[$inst getBBox] yMin]
    break
  }
}
write_db $::env(BAD_ODB)
