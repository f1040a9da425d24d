set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
lassign $::env(LAS_SPINE) spine_bottom spine_top
lassign $::env(LAS_CHANNEL) channel_left channel_right
set centre [expr { ($channel_left + $channel_right) / 2.0 }]

proc instance_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# Partitions 2 x 2 around the spine, each with its pin edge on the spine
# and its inner end at the channel: 0 north-west R0, 1 north-east MY,
# 2 south-west MX, 3 south-east R180.
set partitions [dict create]
foreach inst [instance_of_master las_part] {
  if { ![regexp {(\d+)$} [$inst getName] -> index] } {
    utl::error FLW 950 "partition [$inst getName] has no copy number"
  }
  dict set partitions $index $inst
}
if { [lsort [dict keys $partitions]] != {0 1 2 3} } {
  utl::error FLW 951 "expected partitions 0 to 3, found [dict keys $partitions]"
}
set part_width [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getWidth]]
set part_height [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getHeight]]
if { abs($spine_bottom - $part_height) > 0.001 || abs($die_top - $spine_top - $part_height) > 0.001 } {
  utl::error FLW 952 "partitions of $part_height um do not fill the die beside the spine"
}
if { abs($channel_left - $part_width) > 0.001 || abs($die_right - $channel_right - $part_width) > 0.001 } {
  utl::error FLW 953 "partitions of $part_width um do not meet the channel"
}
set placements [list \
  0 [list $die_left $spine_top R0] \
  1 [list $channel_right $spine_top MY] \
  2 [list $die_left $die_left MX] \
  3 [list $channel_right $die_left R180]]
# They touch the die edge, outside the core, where place_macro refuses them.
foreach {index where} $placements {
  lassign $where x y orient
  set inst [dict get $partitions $index]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if { [$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y] } {
    utl::error FLW 956 "[$inst getName] did not land at $x $y"
  }
}

# The page-table macro blocks M1 to M4 over 42 um of the spine's height, so
# it stands where only the through traffic passes (LAS_PAGE_TABLE_X), away
# from the centre, where that traffic meets the partitions' control pins,
# the allocator and the clock muxes. It stands upright, halfway up the
# spine, so that the horizontal wires pass it on M6 over it and on M2 and M4
# in the two bands of rows beside it, and no partition pin lies over it. It
# is mirrored (MY), so that its pins face the centre.
set page_table [instance_of_master fakeram7_256x32]
set descriptor [instance_of_master fakeram7_64x28]
if { [llength $page_table] != 1 || [llength $descriptor] != 1 } {
  utl::error FLW 954 "expected one page-table and one descriptor macro"
}
# Their pins fall on M4 tracks when the origin is on a multiple of the M4
# pitch.
set m4_pitch 0.048
set width [ord::dbu_to_microns [[$page_table getMaster] getWidth]]
set height [ord::dbu_to_microns [[$page_table getMaster] getHeight]]
set y [expr { floor(($spine_bottom + $spine_top - $height) / 2 / $m4_pitch) * $m4_pitch }]
set x [expr { $::env(LAS_PAGE_TABLE_X) - $width / 2 }]
if { $x - $::env(MACRO_ROWS_HALO_X) < $die_left || $x + $width > $channel_left } {
  utl::error FLW 957 "page-table macro at $x um leaves the west half of the spine"
}
place_macro -macro_name [$page_table getName] -location [list $x $y] -orientation MY -exact
$page_table setPlacementStatus LOCKED

# The descriptor macro is wider than the channel, so its ends stand over the
# control pins of partitions 2 and 3. It stands off the spine's edge by a
# gap that leaves M4 and M6 tracks under it to reach those pins, since pins
# beneath it otherwise had only shorts and spacing faults for access.
set pin_access_gap 2.0
set width [ord::dbu_to_microns [[$descriptor getMaster] getWidth]]
set y [expr { ceil(($spine_bottom + $pin_access_gap) / $m4_pitch) * $m4_pitch }]
place_macro -macro_name [$descriptor getName] \
  -location [list [expr { $centre - $width / 2 }] $y] -orientation R0 -exact
$descriptor setPlacementStatus LOCKED

# Rows outside the spine lie under the partitions or in the channels. The
# channels carry the wires from the south pins and between the north
# partitions to the spine, and hold no cells, because their grid is only a
# few straps wide; so those rows go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [ord::microns_to_dbu $spine_bottom] || [$box yMax] > [ord::microns_to_dbu $spine_top] } {
    odb::dbRow_destroy $row
  }
}

set core [$block getCoreArea]
# keep-outs around every macro, within the core
set keepout [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach inst [concat [dict values $partitions] $page_table $descriptor] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $keepout, [$core xMin]) }] \
    [expr { max([$box yMin] - $keepout, [$core yMin]) }] \
    [expr { min([$box xMax] + $keepout, [$core xMax]) }] \
    [expr { min([$box yMax] + $keepout, [$core yMax]) }]
}
