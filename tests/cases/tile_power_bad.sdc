# =============================================================================
# tile_power_bad.sdc : clock and port loads of the tile power bad case
# =============================================================================

create_clock -name clk -period 1.0 [get_ports clk]
set_load -pin_load 0.005 [get_ports out_phase]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk scan_en in_valid forward_enable metric_enable}]
