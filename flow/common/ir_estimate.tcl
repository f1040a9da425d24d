source $::env(SCRIPTS_DIR)/util.tcl
set out_dir $::env(IR_DIR)
file mkdir $out_dir/libs

# drops every group of this name, braces and all
proc strip_groups { text name } {
  set open "\u007b"
  set close "\u007d"
  set result ""
  set start 0
  while { [regexp -indices -start $start "\\m$name\\s*\\(\[^)\]*\\)\\s*\\$open" $text match] } {
    lassign $match from to
    append result [string range $text $start [expr { $from - 1 }]]
    set depth 1
    set index [expr { $to + 1 }]
    while { $depth > 0 } {
      set char [string index $text $index]
      if { $char == $open } {
        incr depth
      } elseif { $char == $close } {
        incr depth -1
      } elseif { $char == "" } {
        utl::error FLW 964 "unbalanced $name group"
      }
      incr index
    }
    set start $index
  }
  append result [string range $text $start end]
  return $result
}

# A copy of a macro's view whose only power is the given leakage.
proc powered_copy { lib_file milliwatts out_dir } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if { ![regexp {leakage_power_unit\s*:\s*"?1(\w+)"?} $text -> unit] } {
    utl::error FLW 960 "$lib_file gives no leakage power unit"
  }
  set per_milliwatt [dict get {mW 1 uW 1e3 nW 1e6 pW 1e9} $unit]
  set leakage [expr { $milliwatts * $per_milliwatt }]
  set text [strip_groups $text internal_power]
  set text [strip_groups $text leakage_power]
  regsub -all {\n\s*cell_leakage_power\s*:[^;]*;} $text "" text
  if { [regsub {(\n\s*cell\s*\(\s*"?\w+"?\s*\)\s*\{)} $text "\\1\n    cell_leakage_power : $leakage ;" text] != 1 } {
    utl::error FLW 961 "$lib_file: expected exactly one cell"
  }
  set copy $out_dir/[file tail $lib_file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# cells at the typical corner, as the sign-off drop check takes them
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# Macros and partitions draw the power that the limits give them, as
# leakage in copies of their views. A block's current would enter the grid
# at one node of the estimate, so each partition's power is carried instead
# by small loads spread over its supply pins, and its own view draws nothing.
set powered [dict create {*}$::env(IR_MACRO_MW)]
set spread [dict create]
foreach block_master [env_var_or_empty IR_SPREAD] {
  dict set spread $block_master [dict get $powered $block_master]
  dict set powered $block_master 0.0
}
foreach lib $::env(ADDITIONAL_LIBS) {
  set stream [open $lib]
  regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $stream] -> cell
  close $stream
  if { [dict exists $powered $cell] } {
    read_liberty [powered_copy $lib [dict get $powered $cell] $out_dir/libs]
    dict unset powered $cell
  } else {
    read_liberty $lib
  }
}
if { [dict size $powered] > 0 } {
  utl::error FLW 962 "no view found for [dict keys $powered]"
}

read_db $::env(RESULTS_DIR)/3_place.odb

# The loads sit where the grid meets the partition's supply pins: on each
# M6-M7 via of the rail over the partition, a load with that rail's pin.
set block [ord::get_db_block]
dict for {block_master milliwatts} $spread {
  set copies [get_cells -quiet -filter "ref_name == $block_master" *]
  foreach net_name {VDD VSS} {
    set places {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] != $block_master } {
        continue
      }
      set area [$inst getBBox]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] || [$box getBlockVia] == "NULL"
               || [[[$box getBlockVia] getBottomLayer] getName] != "M6" } {
            continue
          }
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          if { $x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax] } {
            lappend places [list $x $y]
          }
        }
      }
    }
    if { $places == {} } {
      utl::error FLW 965 "no $net_name vias onto $block_master"
    }
    set name LAS_IR_LOAD_${block_master}_$net_name
    set use [expr { $net_name == "VDD" ? "POWER" : "GROUND" }]
    set stream [open $out_dir/libs/$name.lef w]
    puts $stream "VERSION 5.8 ;\nMACRO $name\n  CLASS CORE ;\n  SIZE 0.064 BY 0.064 ;"
    puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $stream "        RECT 0 0 0.064 0.064 ;\n    END\n  END $net_name\nEND $name\nEND LIBRARY"
    close $stream

    set open "\u007b"
    set close "\u007d"
    set share [expr { $milliwatts * [llength $copies] / [llength $places] }]
    set type [expr { $net_name == "VDD" ? "primary_power" : "primary_ground" }]
    set stream [open $out_dir/libs/$name.lib w]
    puts $stream "library ($name) $open\n  leakage_power_unit : \"1mW\" ;\n  voltage_unit : \"1V\" ;"
    puts $stream "  voltage_map ($net_name, [expr { $net_name == "VDD" ? 0.7 : 0.0 }]) ;"
    puts $stream "  cell ($name) $open\n    area : 0.004 ;\n    cell_leakage_power : $share ;"
    puts $stream "    pg_pin ($net_name) $open voltage_name : $net_name ; pg_type : $type ; $close\n  $close\n$close"
    close $stream
    read_lef -library $out_dir/libs/$name.lef
    read_liberty $out_dir/libs/$name.lib

    set master [[ord::get_db] findMaster $name]
    set half [expr { [$master getWidth] / 2 }]
    set index 0
    foreach place $places {
      set load [odb::dbInst_create $block $master "${name}_$index"]
      $load setLocation [expr { [lindex $place 0] - $half }] [expr { [lindex $place 1] - $half }]
      $load setPlacementStatus PLACED
      [$load findITerm $net_name] connect [$block findNet $net_name]
      incr index
    }
  }
}

read_sdc $::env(LAS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/common/layer_rc.tcl
estimate_parasitics -placement

# No workload has run on this layout yet. Random data on saturated ports
# toggles every other cycle, and the logic inside is taken at half of that.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.25
with_output_to_variable power_report { report_power }
set stream [open $out_dir/power.txt w]
puts $stream $power_report
close $stream
if { ![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total] } {
  utl::error FLW 963 "no total in the power report"
}

# Before the tree is built, the whole clock load of a tree hangs on its
# root, which shows as a spot of drop that the tree will spread. The worst
# drop is given as it is, and away from the cells that drive register
# clocks, beyond the reach of that spot.
source $::env(FLOW_DIR)/common/supplies.tcl
set root_reach 5.0
set clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin {CLK clk} {
    set clock_pin [$inst findITerm $pin]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend clock_roots [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      }
    }
  }
}
set clock_roots [lsort -unique $clock_roots]
proc near_root { x y roots reach } {
  foreach root $roots {
    if { abs($x - [lindex $root 0]) < $reach && abs($y - [lindex $root 1]) < $reach } {
      return 1
    }
  }
  return 0
}

# each spread block's power stands twice in the report, once per rail
set report [open $out_dir/ir.rpt w]
set counted_twice 0.0
dict for {block_master milliwatts} $spread {
  set counted_twice [expr { $counted_twice + $milliwatts * [llength [get_cells -quiet -filter "ref_name == $block_master" *]] }]
}
puts $report [format "power_mw %.2f" [expr { $total * 1e3 - $counted_twice }]]
# the typical corner's supply
set supply 0.7
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net == "VDD" ? $supply : 0.0 }]
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$net.vsrc \
    -voltage_file $out_dir/$net.voltage.csv
  set worst 0.0
  set worst_cell ""
  set worst_outside 0.0
  set stream [open $out_dir/$net.voltage.csv]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr { $net == "VDD" ? $supply - $voltage : $voltage }]
    if { $drop > $worst } {
      set worst $drop
      set worst_cell [lindex $fields 0]
    }
    if { ![near_root [lindex $fields 3] [lindex $fields 4] $clock_roots $root_reach] } {
      set worst_outside [expr { max($worst_outside, $drop) }]
    }
  }
  close $stream
  puts $report [format "ir_drop_%s_pct %.3f (%.2f mV, at %s)" $net \
    [expr { 100.0 * $worst / $supply }] [expr { $worst * 1e3 }] $worst_cell]
  puts $report [format "ir_drop_%s_pct_away_from_clock_roots %.3f" $net [expr { 100.0 * $worst_outside / $supply }]]
}
close $report
