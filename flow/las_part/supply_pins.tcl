# Supply pins in short pieces along each M6 strap. The block draws its
# current all along a strap, and the top's drop analysis feeds a block pin
# at the middle of each pin shape, so a pin the strap's full length puts
# the whole block's current onto the one or two top straps over the
# block's middle. The straps themselves stay whole.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set piece_length [ord::microns_to_dbu 10.0]

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }

  set pieces 0
  foreach shape $shapes {
    lassign $shape layer_name x_min y_min x_max y_max
    set layer [$tech findLayer $layer_name]
    set count [expr { max(1, ($x_max - $x_min) / $piece_length) }]
    set step [expr { ($x_max - $x_min) / $count }]
    for { set index 0 } { $index < $count } { incr index } {
      set left [expr { $x_min + $index * $step }]
      set right [expr { $index == $count - 1 ? $x_max : $left + $step }]
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $layer $left $y_min $right $y_max
      incr pieces
    }
  }
  puts "supply pins: $net_name in $pieces pieces from [llength $shapes] straps"
}
