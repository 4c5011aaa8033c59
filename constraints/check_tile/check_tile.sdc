# =============================================================================
# check_tile.sdc : check tile clock and port budgets for the flow
# =============================================================================

# The flow reads this file alone, with scan_en free so that shift paths get
# hold repair. Sign-off reads it through func.sdc, which holds scan_en low.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Port drivers and loads, as at the top level
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is registered inside, and the top has 650 ps of each cycle
# outside, counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 650 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
