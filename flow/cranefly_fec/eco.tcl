# =============================================================================
# eco.tcl : engineering change round on the routed top level
# =============================================================================

# The routed top misses hold on a few scan hops that repair at global route
# could not mend (RSZ-0064 in 5_1_grt.log), and its wires are extracted only
# now; one round on the routed database repairs hold on the extracted wires.

# -----------------------------------------------------------------------------
# Registers that capture the tiles' outputs
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/cranefly_fec/hold_margin.tcl

source $::env(PROJECT_ROOT)/flow/common/eco.tcl
