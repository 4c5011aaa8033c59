# =============================================================================
# func.sdc : cranefly_fec functional mode, in ps and fF
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view alone, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]

# =============================================================================
# Test mode
# =============================================================================

# Sign-off holds the functional mode with scan off.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow leaves scan_en free so that repair sees the shift paths too.
    # scan_en changes only between shift and capture, which the shift mode
    # times at 100 MHz, so its tree gets ten functional cycles here.
    set_multicycle_path 10 -setup -end -from [get_ports scan_en]
    set_multicycle_path 9  -hold -end -from [get_ports scan_en]
}

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# =============================================================================
# clk: LLR stream
# =============================================================================

set_input_delay  {*}$core -max 450 [get_ports {llr_data[*] llr_valid llr_last}]
set_input_delay  {*}$core -min 0   [get_ports {llr_data[*] llr_valid llr_last}]
set_output_delay {*}$core -max 450 [get_ports llr_ready]
set_output_delay {*}$core -min 0   [get_ports llr_ready]

# =============================================================================
# clk: decision stream
# =============================================================================

set_input_delay  {*}$core -max 400 [get_ports dec_ready]
set_input_delay  {*}$core -min 0   [get_ports dec_ready]
set_output_delay {*}$core -max 400 [get_ports {dec_data[*] dec_valid dec_last}]
set_output_delay {*}$core -min 0   [get_ports {dec_data[*] dec_valid dec_last}]

# =============================================================================
# clk: framer bus
# =============================================================================

set_input_delay  {*}$core -max 550 [get_ports {fbus_in_data[*] fbus_in_valid}]
set_input_delay  {*}$core -min 0   [get_ports {fbus_in_data[*] fbus_in_valid}]
set_output_delay {*}$core -max 500 [get_ports {fbus_out_data[*] fbus_out_valid}]
set_output_delay {*}$core -min 0   [get_ports {fbus_out_data[*] fbus_out_valid}]

# =============================================================================
# clk: core reset
# =============================================================================

# rst_n is asynchronous at the pin and meets only its two-flop synchronizer.
# The bound keeps the pin within one cycle of both stages, so that a pulse of
# the minimum three cycles is sampled low at least twice.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# Scan
# =============================================================================

# Chains 0 to 70 shift on clk, chain 71 on hclk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core   -max 450 [get_ports $core_scan_in]
set_input_delay  {*}$core   -min 0   [get_ports $core_scan_in]
set_input_delay  {*}$fabric -max 450 [get_ports {scan_in[71]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[71]}]

# scan_en stays low in functional operation, so the flow times its tree from
# the pin. The shift mode gives it its budget, on clk alone as here.
set_input_delay  {*}$core   -max 0   [get_ports scan_en]
set_input_delay  {*}$core   -min 0   [get_ports scan_en]

set_output_delay {*}$core   -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0   [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[71]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[71]}]

# The chains are read only in the shift mode, which times them at 100 MHz.
set_false_path -to [get_ports {scan_out[*]}]

# =============================================================================
# hclk: AHB-Lite
# =============================================================================

set_input_delay  {*}$fabric -max 1600 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$fabric -max 1600 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {hrdata[*] hreadyout hresp}]

# =============================================================================
# Crossings between clk and hclk
# =============================================================================

# Each crossing is a toggle handshake whose receiver takes the data two of
# its own cycles after the request, through a two-flop synchronizer. One core
# cycle bounds every path into the receiving side, so the data settle before
# the request is seen and the synchronizers get the rest of the cycle. The
# synchronizers resolve any arrival, so no hold check applies.

# ITERATIONS request toggle into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_control_crossing.u_request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_control_crossing.u_request_sync.first_stage*/D}]

# ITERATIONS hold register into the core copy
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_control_crossing.core_iterations*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_control_crossing.core_iterations*/D}]

# ITERATIONS acknowledge toggle back to the fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_control_crossing.u_acknowledge_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_control_crossing.u_acknowledge_sync.first_stage*/D}]

# Status request toggle into the fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_status_crossing.u_request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_status_crossing.u_request_sync.first_stage*/D}]

# Status snapshot into the fabric copy
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_status_crossing.fabric_status*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_status_crossing.fabric_status*/D}]

# Status acknowledge toggle back to the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_status_crossing.u_acknowledge_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_status_crossing.u_acknowledge_sync.first_stage*/D}]
