# =============================================================================
# global_route.tcl : framer runs kept out of the global route
# =============================================================================

# The global router gives M6 over a tile about four tracks a gcell row where
# the layer has nine, so the framer runs between the two repeaters of each
# bit, one every other track, overflowed there and were pushed into the
# spine and the die's edge rows on M2 and M3 (run 023: 244 runs at up to
# 762 ps of slew). The runs are made special nets for the global route, which
# skips them, and bus_guides.tcl gives them straight M6 guides afterwards.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match framer_west_repeater_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSpecial
  }
}
