# =============================================================================
# utilization.tcl : tile cell area over core area
# =============================================================================

set check utilization
source [file join [file dirname [info script]] read_layout.tcl]

# The routed tile is held within a point of its target. A placed tile has
# its tree and hold buffers still to come, so only the upper bound applies.
set target 52.0
set high   53.0
set low    [expr {[info exists ::env(UTILIZATION_ROUTED)] ? 51.0 : 0.0}]

# Cells, taps and macros count, fill and decap do not
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$cells == 0 || $core_area == 0.0} {
  puts "FAIL utilization [$block getName]: $cells cells in a core of $core_area um2"
  exit 1
}

set utilization [expr {100.0 * $cell_area / $core_area}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "%s utilization %s: %.1f%%, %.1f um2 of cells in a %.2f x %.2f um core, target %.0f%%, %.0f%% to %.0f%%" \
  $verdict [$block getName] $utilization $cell_area [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $target $low $high]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
