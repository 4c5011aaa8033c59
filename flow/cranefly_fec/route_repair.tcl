# =============================================================================
# route_repair.tcl : slew repair after the global route's timing repair
# =============================================================================

# The stage's setup repair resizes cells after its design repair has run, and
# nothing checks slew after it. In run 024 it left seven pins of two nets in
# the schedule, each with ten loads, over the 320 ps limit (345 ps at global
# route, 364 ps at sign-off). Design repair therefore runs once more on the
# global route's parasitics, and the nets that it changes are routed again.
# The framer runs are still special nets here, so the incremental route
# leaves them alone.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

source $::env(PROJECT_ROOT)/flow/cranefly_fec/bus_guides.tcl
