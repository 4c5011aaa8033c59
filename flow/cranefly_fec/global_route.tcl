# =============================================================================
# global_route.tcl : M6 capacity over the tile rows
# =============================================================================

# The platform holds back a quarter of every layer's tracks for pin access.
# Over the tile rows M6 carries the framer bus, straight on every other
# track, and no cell pins, so the full capacity is given back there. With
# the quarter held back, a bus bit beside an M6 strap met a gcell of three
# tracks for four wires, and the global router pushed such bits down into
# the spine (run 023). The spine keeps the platform's reduction.
set_global_routing_layer_adjustment M6 0.0

set die [[ord::get_db_block] getDieArea]
set_global_routing_region_adjustment \
  [list [ord::dbu_to_microns [$die xMin]] $::spine_bottom [ord::dbu_to_microns [$die xMax]] $::spine_top] \
  -layer M6 -adjustment 0.25
