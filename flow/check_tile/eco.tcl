# =============================================================================
# eco.tcl : check tile engineering change rounds
# =============================================================================

# No change has been asked for on the check tile, so a run of this file stops
utl::error FLW 990 "The check tile has no ECO"
