# =============================================================================
# tile_power_scout_bad.other.tcl : activity of another block, for the scout
# =============================================================================

set "::so::activity(hclk)" {4.6e+08 0.5}
set "::so::activity(hresetn)" {1.2e+04 0.99}
set "::so::activity(u_tile_0.u_forward.u_gate.u_icg.GCLK)" {1e+09 0.25}
set "::so::activity(u_tile_0.u_forward.state_reg.CLK)" {1e+09 0.25}
set "::so::activity(u_tile_0.u_metric_file.row_reg.QN)" {5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
