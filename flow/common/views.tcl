# =============================================================================
# views.tcl : check tile parasitics and timing view, one corner
# =============================================================================

# The session has one corner loaded, by CORNERS on make's command line: with
# several, every view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views  $::env(TILE_VIEWS)
file mkdir $views

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/check_tile_$corner.spef
read_spef $views/check_tile_$corner.spef

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

read_sdc $::env(PROJECT_ROOT)/constraints/check_tile/views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name check_tile_$corner -cell_name check_tile $views/check_tile_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The abstract is the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/check_tile.lef
}
