# =============================================================================
# views.sdc : check tile clock for its timing views
# =============================================================================

# No driving cell, load, derate or uncertainty: the top times the tile's
# ports with its own, and write_timing_model would count a driving cell into
# every arc. scan_en is free, so that shift paths have arcs too.
create_clock -name clk -period 1000 [get_ports clk]
