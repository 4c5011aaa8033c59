# =============================================================================
# targets.tcl : check tile floorplan and scan targets
# =============================================================================

# Placed utilization lies below the routed 52%, and above it less the growth
# of 3.5% to routing and the buffers that placement removes
set target(utilization)       {46 52}

set target(keepouts)          0
set target(pin_edge)          south
set target(pin_layers)        {M4 M5}
set target(supply_layer)      M5
set target(top_routing_layer) M5

set target(macros)            {}
set target(macro_count)       0

# The tile has no synchronizer, so no chain end is barred
set target(scan_chains)       8
set target(scan_in)           scan_in*
set target(scan_out)          scan_out*
set target(no_chain_end)      {}
