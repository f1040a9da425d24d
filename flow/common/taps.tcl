tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows beside a macro come out of tapcell without a tap, and ASAP7
# wants one within 30 um of every cell. Give each such row one in its middle.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set y [lindex [$inst getLocation] 1]
    dict lappend taps_by_row $y [lindex [$inst getLocation] 0]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
        break
      }
    }
  }
  if { $has_tap || [$box dx] < [$tap_master getWidth] } {
    continue
  }
  set sites [expr { ([$box dx] - [$tap_master getWidth]) / 2 / $site_width }]
  set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr { [$box xMin] + $sites * $site_width }] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::info FLW 913 "added $added taps in short rows"
