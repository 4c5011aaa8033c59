# =============================================================================
# eco.tcl : engineering change round on the routed top level
# =============================================================================

# The routed top misses hold on a few scan hops that repair at global route
# could not mend (RSZ-0064 in 5_1_grt.log), and its wires are extracted only
# now; one round on the routed database repairs hold on the extracted wires.

# The constraints are read again on the extracted wires, and the registers
# that capture tile outputs get their margin (hold_margin.tcl), by
# ECO_SDC and ECO_CONSTRAINTS.
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
