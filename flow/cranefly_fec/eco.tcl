# =============================================================================
# eco.tcl : engineering changes on the routed top level
# =============================================================================

# No change has been asked for on the top level, so a run of this file stops
utl::error FLW 991 "The top level has no ECO"
