# macros that were kept off the tree join it now
if { [llength [info procs connect_macro_clocks]] } {
  connect_macro_clocks
}

# Port budgets follow the tree, so the SDC is read again with the tree
# built, and setup is repaired against it here rather than in the step.
# Hold waits for the global routes, whose estimate of the tree is nearer
# to what extraction finds.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LAS_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper -setup
detailed_placement
