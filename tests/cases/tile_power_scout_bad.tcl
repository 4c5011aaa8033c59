# =============================================================================
# tile_power_scout_bad.tcl : activity of the power scout bad case
# =============================================================================

set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(in_valid)" {2e+08 0.9}
set "::so::activity(forward_enable)" {2.5e+08 0.5}
set "::so::activity(metric_enable)" {1.6e+08 0.08}
set "::so::activity(out_row)" {5e+07 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_forward.u_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_forward.u_gate.u_icg.ENA)" {2.5e+08 0.5}
set "::so::activity(u_forward.u_gate.u_icg.SE)" {0 0}
set "::so::activity(u_forward.u_gate.u_icg.GCLK)" {1e+09 0.25}
set "::so::activity(u_forward.state_reg.CLK)" {1e+09 0.25}
set "::so::activity(u_forward.state_reg.D)" {2e+08 0.9}
set "::so::activity(u_forward.state_reg.SE)" {0 0}
set "::so::activity(u_forward.state_reg.SI)" {0 0}
set "::so::activity(u_forward.state_reg.QN)" {1e+08 0.1}
# The metric row gate's GCLK has no entry, nor has either buffer below a gate
set "::so::activity(u_metric_file.g_row\[1\].u_forward_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_metric_file.g_row\[1\].u_forward_gate.u_icg.ENA)" {1.6e+08 0.08}
set "::so::activity(u_metric_file.g_row\[1\].u_forward_gate.u_icg.SE)" {0 0}
set "::so::activity(u_metric_file.row_reg.CLK)" {1.6e+08 0.04}
set "::so::activity(u_metric_file.row_reg.D)" {1e+08 0.1}
set "::so::activity(u_metric_file.row_reg.SE)" {0 0}
set "::so::activity(u_metric_file.row_reg.SI)" {0 0}
set "::so::activity(u_metric_file.row_reg.QN)" {5e+07 0.5}
set "::so::activity(output1.A)" {5e+07 0.5}
set "::so::activity(output1.Y)" {5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
