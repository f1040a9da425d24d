# The flow's own copy of the SDC names the slow library in its driving
# cells, so each corner's session reads the SDC as written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LAS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# timing, one corner a session
with_output_to_variable setup_wns { report_wns -max }
with_output_to_variable setup_tns { report_tns -max }
with_output_to_variable setup_worst { report_worst_slack -max }
with_output_to_variable hold_wns { report_wns -min }
with_output_to_variable hold_worst { report_worst_slack -min }
with_output_to_variable hold_tns { report_tns -min }
puts $report "corner $::env(CORNERS)"
puts $report [string trim $setup_wns]
puts $report [string trim $setup_tns]
puts $report [string trim $setup_worst]
puts $report [string trim $hold_wns]
puts $report [string trim $hold_tns]
puts $report [string trim $hold_worst]

# Utilization counts standard cells, taps and buffers included, over the
# core less the macros.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) }]
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
puts $report [format "cell_area_um2 %.1f" [expr { $cell_area / $dbu2 }]]
puts $report [format "macro_area_um2 %.1f" [expr { $macro_area / $dbu2 }]]
puts $report [format "core_area_um2 %.1f" [expr { $core_area / $dbu2 }]]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

# overflow estimate from a global route of the placed cells
if { $::env(CORNERS) == "slow" } {
  source $::env(FASTROUTE_TCL)
  set congestion_file $::env(REPORT_FILE).congestion
  file delete -force $congestion_file
  global_route -allow_congestion -congestion_report_file $congestion_file
  set gcells 0
  set overflow 0
  if { [file exists $congestion_file] } {
    set stream [open $congestion_file]
    foreach line [split [read $stream] "\n"] {
      if { [regexp {congestion:(\d+)} $line -> tracks] } {
        incr gcells
        incr overflow $tracks
      }
    }
    close $stream
  }
  puts $report "overflow_gcells $gcells"
  puts $report "overflow_tracks $overflow"
}
close $report
