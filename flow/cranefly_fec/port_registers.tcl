# =============================================================================
# port_registers.tcl : registers on the top's port paths
# =============================================================================

# Registers that a timed input reaches, and registers that start a timed
# output path, by name. The scan outputs are false paths in the functional
# mode and are timed only in shift, so the last flip-flop of each chain is
# added from the netlist, through the buffers to its port.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk scan_en}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    dict set registers [get_full_name $cell] $cell
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      set cell [get_cells -of_objects $start]
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach start [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    dict set registers [get_full_name $cell] $cell
  }
  return $registers
}
