source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

# the model carries no source latency; the clocks are ideal before the tree
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
