# One corner a session; the routed SDC names the slow library in its
# driving cells, so the level's constraints are read as written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Timing sees the extracted wires only once they are read back as SPEF.
set spef $::env(REPORT_FILE).spef
write_spef $spef
read_spef $spef

# The constraints are read on the extracted wires, as sign-off reads them,
# since port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LAS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# timing
with_output_to_variable setup_wns { report_wns -max }
with_output_to_variable setup_tns { report_tns -max }
with_output_to_variable setup_worst { report_worst_slack -max }
with_output_to_variable hold_wns { report_wns -min }
with_output_to_variable hold_tns { report_tns -min }
with_output_to_variable hold_worst { report_worst_slack -min }
puts $report "corner $::env(CORNERS)"
foreach text [list $setup_wns $setup_tns $setup_worst $hold_wns $hold_tns $hold_worst] {
  puts $report [string trim $text]
}
with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -format end }
with_output_to_variable hold_paths { report_checks -path_delay min -group_path_count 5 -format end }
set stream [open $::env(REPORT_FILE).paths w]
puts $stream $paths
puts $stream $hold_paths
close $stream

# Utilization counts standard cells, taps and buffers included, fill and
# decap left out, over the core less the macros.
set cell_area 0
set macro_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match FILL* $name] && ![string match DECAP* $name] } {
    set cell_area [expr { $cell_area + $area }]
    if { ![string match TAPCELL* $name] } {
      incr cells
      if { [string match *_SL $name] } {
        incr slvt
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) }]
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]
puts $report [format "cell_area_um2 %.1f" [expr { $cell_area / $dbu2 }]]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

# clocks
with_output_to_variable skew { report_clock_skew }
puts $report [string trim $skew]

# the router's last count of violations
set violations 0
if { [file exists $::env(REPORTS_DIR)/5_route_drc.rpt] } {
  set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts $report "router_violations $violations"
close $report
