# =============================================================================
# tile_power_scout_bad.sdc : clock and ports of the power scout bad case
# =============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
