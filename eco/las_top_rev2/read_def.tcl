# a level from its DEF into a database, with the level's LEF views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# DEF keeps no core outline, and the rows' bounds lie inside it where macros
# cut them, so the level's own outline is set again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(CORE_AREA) { expr { round($value * $dbu) } }] x1 y1 x2 y2
$block setCoreArea [odb::new_Rect $x1 $y1 $x2 $y2]
write_db $::env(ODB_FILE)
