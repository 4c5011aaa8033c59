# =============================================================================
# write_sdc.tcl : one mode's constraints, written from the final layout
# =============================================================================

# As timing.tcl writes the functional file among the views: one corner, the
# slow one, on the extracted parasitics, so that each port budget takes the
# same reference register.
suppress_msg 1212
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The mode's files name each other from the project's root
set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
puts "HANDOFF sdc [file tail $::env(HANDOFF_OUTPUT)] from [file tail $::env(HANDOFF_SDC)], SIGNOFF_MODE $::env(SIGNOFF_MODE)"
