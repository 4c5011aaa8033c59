# =============================================================================
# timing.tcl : routed timing, one corner and mode
# =============================================================================

# One corner and one mode a session, as sign-off times them, on the
# parasitics that views.tcl extracted
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set mode   $::env(TIMING_MODE)
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef

# The mode's files name each other from the project's root
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc constraints/$design/$mode.sdc

puts "==== $mode $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_clock_skew
report_power

# The integration reads the functional constraints as written out here
if {$mode eq "func" && $corner eq "slow"} {
  write_sdc -no_timestamp $::env(VIEWS_DIR)/$design.sdc
}
