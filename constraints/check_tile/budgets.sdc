# =============================================================================
# budgets.sdc : check tile clock and port budgets at 1 GHz
# =============================================================================

# scan_en is left out here: each mode's file gives it its own budget.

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
set inputs  {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}

set_input_delay  {*}$outside -max 650 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
