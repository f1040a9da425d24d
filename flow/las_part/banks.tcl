set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks in index order, the index being the first one in the name
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    if { ![regexp {\[(\d+)\\?\]} [$inst getName] -> index] } {
      utl::error FLW 901 "bank [$inst getName] has no bank index"
    }
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if { [lmap entry $banks { lindex $entry 0 }] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 902 "expected banks 0 to 7, found [lmap entry $banks { [lindex $entry 1] getName }]"
}

# Each pair is an MY bank and an R0 bank with their pin edges facing one
# channel. Pairs stand back to back, and the width left over is split as
# one share between pairs and half a share at each end.
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pin_channel 5.0
set spare [expr { $core_right - $core_left - 8 * $bank_width - 4 * $pin_channel }]
if { $spare < 0 } {
  utl::error FLW 903 "core too narrow for the banks: $spare um left over"
}
set pair_gap [expr { $spare / 4.0 }]

# row along the edge away from the spine
set bank_y [expr { $core_top - $bank_height }]
set x [expr { $core_left + $pair_gap / 2.0 }]
foreach entry $banks {
  lassign $entry index inst
  if { $index % 2 == 0 } {
    set orient MY
  } else {
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
  $inst setPlacementStatus LOCKED
  if { $index % 2 == 0 } {
    set x [expr { $x + $bank_width + $pin_channel }]
  } else {
    set x [expr { $x + $bank_width + $pair_gap }]
  }
}

# keep-outs, the width of the row halo, within the core
set keepout [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $keepout, [$core xMin]) }] \
    [expr { max([$box yMin] - $keepout, [$core yMin]) }] \
    [expr { min([$box xMax] + $keepout, [$core xMax]) }] \
    [expr { min([$box yMax] + $keepout, [$core yMax]) }]
}

# The pin channels are for the banks' own wiring and the hold buffers of their
# inputs. Logic that global placement packs into them pulls the bank nets of
# other pairs across the row on M6, the only free horizontal layer over the
# banks, which overflows there. A soft blockage keeps global placement out and
# still lets the repairs place hold buffers in the channels.
foreach entry $banks {
  lassign $entry index inst
  if { $index % 2 != 0 } {
    continue
  }
  set left [[$inst getBBox] xMax]
  set right [[[lindex $banks [expr { $index + 1 }] 1] getBBox] xMin]
  set blockage [odb::dbBlockage_create $block \
    [expr { $left + $keepout }] [[$inst getBBox] yMin] [expr { $right - $keepout }] [$core yMax]]
  $blockage setSoft
}
