source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set scripts [env_var_or_empty ECO_SCRIPTS]
if { $scripts == {} } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {

  # Port budgets count from the tree's mean arrival, so the constraints are read
  # again on extracted wires, as sign-off reads them.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # timing sees the extracted wires only once they are read back as SPEF
  write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  set ::clock_tree_built 1
  read_sdc $::env(LAS_SDC)
  set_propagated_clock [all_clocks]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # edits, with the fill taken out and the global routes kept up to date
  remove_fillers
  global_route -start_incremental
  foreach script $scripts {
    utl::info FLW 970 "ECO script [file tail $script]"
    source $script
  }
  detailed_placement
  check_placement

  # Every net on a cell that is new, moved or resized loses its wires and is
  # routed again; the rest keep theirs.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  # nets that a script joined by taking a cell out, whose pins no longer match their wires
  if { [info exists ::eco_nets] } {
    foreach name $::eco_nets {
      set net [$block findNet $name]
      if { $net != "NULL" } {
        dict set touched $name $net
      }
    }
  }
  utl::info FLW 971 "[dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
