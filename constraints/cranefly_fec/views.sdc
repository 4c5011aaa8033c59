# =============================================================================
# views.sdc : cranefly_fec clocks for its timing views
# =============================================================================

# No driving cell, load, derate or uncertainty: the integration times the
# ports with its own, and write_timing_model would count a driving cell into
# every arc. scan_en is free, so that shift paths have arcs too.
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
