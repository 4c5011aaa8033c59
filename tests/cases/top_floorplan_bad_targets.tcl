# =============================================================================
# top_floorplan_bad_targets.tcl : top spine and die targets set to fail
# =============================================================================

# Deliberate test case: the top's own targets with wider spine margins and a
# smaller die, so that check_floorplan must fail the spine and the outline.
source [file join [file dirname [info script]] .. .. flow cranefly_fec targets.tcl]

set target(spine_margin) 5.5
set target(die_area)     60000
