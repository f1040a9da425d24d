# Only repeaters for the through traffic belong between the write port's
# registers at the west end and the page-table macro. Global placement
# otherwise drifts centre logic west of the macro, and its wires then cross
# the macro's column, whose tracks the through traffic needs. A soft
# blockage binds global placement alone, so repair may still buffer there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_alloc.u_page_table.u_ram]
set macro_box [$macro getBBox]
lassign $::env(LAS_SPINE) spine_bottom spine_top
set blockage [odb::dbBlockage_create $block [expr { round($::env(LAS_WEST_GUIDE_X) * $dbu) }] \
  [expr { round($spine_bottom * $dbu) }] [expr { [$macro_box xMin] - round(1.0 * $dbu) }] \
  [expr { round($spine_top * $dbu) }]]
$blockage setSoft
utl::info FLW 964 "soft placement blockage west of the page-table macro"
