# Port budgets follow the tree, so the SDC is read again with the tree
# built, and timing is repaired against it here rather than in the step.
set ::clock_tree_built 1
read_sdc $::env(LAS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
