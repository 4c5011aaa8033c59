# =============================================================================
# check_tile_bad_targets.tcl : floorplan targets the check tile misses
# =============================================================================

# Deliberate test case: every item below differs from the placed tile, so
# check_floorplan.tcl must fail on each of them.
set target(utilization)       {60 70}
set target(keepouts)          2
set target(pin_edge)          north
set target(pin_layers)        {M3}
set target(supply_layer)      M6
set target(top_routing_layer) M7
set target(macros)            {}
set target(macro_count)       1
set target(scan_chains)       7
set target(scan_in)           scan_in*
set target(scan_out)          scan_out*
set target(no_chain_end)      {*}
