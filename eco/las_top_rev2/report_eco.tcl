# The paths through each spare cell that an ECO map wires, on sign-off's
# parasitics, one corner a session, with the spare's place read from the DEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAS_SDC)
set_propagated_clock [all_clocks]

source $::env(ECO_MAP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach connection $eco_connections {
  set name [lindex $connection 0]
  if {[string match spare_* $name] && $name ni $spares} {
    lappend spares $name
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# a path's data arrival at the spare's output and the spare's own delay
proc spare_arc {path spare} {
  set arrival ""
  set before ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set time [get_property $point arrival]
    if {[string match $spare/* $name] && [get_property $pin direction] eq "output"} {
      return [list $time [expr { $time - $before }]]
    }
    set before $time
  }
  error "the path does not pass the output of $spare"
}

set stream [open $::env(REPORT_FILE) w]
puts $stream "spare cells of the ECO map, corner $::env(CORNERS) (ps, um)"
puts $stream [format "%-26s %-10s %8s %8s %8s %8s %8s  %s" spare side slack arrival delay wire_um reach_um endpoint]
foreach name $spares {
  set inst [$block findInst $name]
  set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  set net [$output getNet]
  set wire_um [expr { [$net getWire] == "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu) }]
  lassign [location $inst] x y
  foreach side {max min} {
    set paths [find_timing_paths -through [get_pins $name/[[$output getMTerm] getName]] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $stream [format "%-26s %-10s %8s" $name $side unconstrained]
      continue
    }
    set path [lindex $paths 0]
    lassign [spare_arc $path $name] arrival delay
    set endpoint [get_full_name [get_property $path endpoint]]
    set end_inst [$block findInst [lindex [split $endpoint /] 0]]
    set reach "-"
    if {$end_inst != "NULL"} {
      lassign [location $end_inst] ex ey
      set reach [format %.1f [expr { (abs($ex - $x) + abs($ey - $y)) / double($dbu) }]]
    }
    puts $stream [format "%-26s %-10s %8.1f %8.1f %8.1f %8.1f %8s  %s" $name \
      [expr { $side eq "max" ? "setup" : "hold" }] [get_property $path slack] $arrival $delay $wire_um $reach $endpoint]
  }
}
close $stream
