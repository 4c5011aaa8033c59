# =============================================================================
# clock.tcl : check tile timing repair on the built clock tree
# =============================================================================

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair. ORFS sources this file
# inside a procedure, hence the global names.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
