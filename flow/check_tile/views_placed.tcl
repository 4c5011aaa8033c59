# =============================================================================
# views_placed.tcl : check tile abstract and timing view from placement
# =============================================================================

# CI synthesizes the top against these views, because it never routes the
# tile. The session has one corner loaded, as for the routed views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set corner $::env(CORNERS)
set views  $::env(TILE_VIEWS)
file mkdir $views

# Timing view with ideal clocks and estimated wires
read_sdc $::env(PROJECT_ROOT)/constraints/check_tile/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set liberty $views/check_tile_$corner.lib
write_timing_model -library_name check_tile_$corner -cell_name check_tile $liberty
source $::env(PROJECT_ROOT)/flow/common/liberty_supplies.tcl

# Abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/check_tile.lef
}
