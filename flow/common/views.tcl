# =============================================================================
# views.tcl : parasitics, timing view and abstract, one corner
# =============================================================================

# The session has one corner loaded, by CORNERS on make's command line: with
# several, every view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set views  $::env(VIEWS_DIR)
file mkdir $views

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
source [file join [file dirname [info script]] liberty_supplies.tcl]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The abstract is the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
