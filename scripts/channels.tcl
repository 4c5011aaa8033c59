# =============================================================================
# channels.tcl : gaps between side-by-side check tiles at the top
# =============================================================================

set check channels
source [file join [file dirname [info script]] read_layout.tcl]

set limit 12.0

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "check_tile"} {
    lappend tiles $inst
  }
}

# A channel lies between a tile and the nearest tile east of it in the
# same row; the rows face each other across the spine, which is no channel.
set channels {}
foreach tile $tiles {
  set box [$tile getBBox]
  set nearest ""
  foreach other $tiles {
    set side [$other getBBox]
    if {[$side xMin] < [$box xMax] || [$side yMin] >= [$box yMax] || [$side yMax] <= [$box yMin]} continue
    if {$nearest eq "" || [$side xMin] < [[$nearest getBBox] xMin]} {
      set nearest $other
    }
  }
  if {$nearest ne ""} {
    lappend channels [list [expr {double([[$nearest getBBox] xMin] - [$box xMax]) / $units}] [$tile getName] [$nearest getName]]
  }
}

if {[llength $channels] == 0} {
  puts "FAIL channels [$block getName]: [llength $tiles] check tiles and no two side by side"
  exit 1
}

set faults 0
foreach channel [lsort -dictionary -index 1 $channels] {
  lassign $channel width west east
  set verdict [expr {$width <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  puts [format "%s channels %s: %.3f um between %s and %s, limit %.0f um" $verdict [$block getName] $width $west $east $limit]
}
puts "channels [$block getName]: [llength $channels] channels between [llength $tiles] tiles, $faults too wide"
exit [expr {$faults == 0 ? 0 : 1}]
