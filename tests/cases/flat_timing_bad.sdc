# =============================================================================
# flat_timing_bad.sdc : clk at 400 ps, read after the mode's SDC
# =============================================================================

# Deliberate test case for the flat timing check, which must fail on setup.
create_clock -name clk -period 400 [get_ports clk]
