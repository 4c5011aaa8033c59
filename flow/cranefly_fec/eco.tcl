# =============================================================================
# eco.tcl : engineering change round on the routed top level
# =============================================================================

# The routed top misses hold on a few scan hops that repair at global route
# could not mend (RSZ-0064 in 5_1_grt.log), and its wires are extracted only
# now; one round on the routed database repairs hold on the extracted wires.

# -----------------------------------------------------------------------------
# Registers that capture the tiles' outputs
# -----------------------------------------------------------------------------

# These registers get 10 ps more hold margin in this session only (18 ps of
# uncertainty in place of the clock's 8). Flat timing, with each tile's own
# netlist and wires, found hold on these paths up to 9 ps worse than the
# tile's timing view gives.
set tile_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "check_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tile_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set capture_pins {}
foreach path_end [find_timing_paths -from $tile_outputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
  if {$clock_pin ne ""} {
    lappend capture_pins $clock_pin
  }
}
set capture_pins [lsort -unique $capture_pins]
set_clock_uncertainty -hold 18 $capture_pins
utl::info FLW 948 "[llength $capture_pins] registers that capture tile outputs get 18 ps of hold uncertainty"

source $::env(PROJECT_ROOT)/flow/common/eco.tcl
