# =============================================================================
# clock.tcl : port budgets from the built tree, then repair
# =============================================================================

# The port delays count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

repair_timing_helper
detailed_placement
