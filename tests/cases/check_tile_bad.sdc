# =============================================================================
# check_tile_bad.sdc : check tile constraints with two faults
# =============================================================================

# Deliberate test case for check_flow: the outputs get no delay, so their
# paths are unconstrained, and one input delay names a port that is missing.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 650 [all_inputs -no_clocks]
set_input_delay -clock clk 650 [get_ports in_missing]
