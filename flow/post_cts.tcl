# Port budgets count from the built tree, so the constraints are read again
# before the timing repair that the tree step leaves out.
set ::clock_tree_built 1
source $::env(DRX_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
