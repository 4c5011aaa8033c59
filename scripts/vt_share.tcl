# =============================================================================
# vt_share.tcl : threshold-voltage flavour share of a level
# =============================================================================

set check vt_share
source [file join [file dirname [info script]] read_layout.tcl]

set limit 35.0

# Taps, fill and decap carry no logic, and blocks are the level's memories
# and hardened tiles: none of them counts
set count(SLVT) 0
set count(LVT)  0
set count(RVT)  0
set count(other) 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_SL$}  { incr count(SLVT) }
    {_L$}   { incr count(LVT) }
    {_R$}   { incr count(RVT) }
    default { incr count(other) }
  }
}

set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(other)}]
if {$cells == 0} {
  puts "FAIL vt_share [$block getName]: no standard cells in $::env(CHECK_DB)"
  exit 1
}

set shares {}
foreach flavour {SLVT LVT RVT other} {
  lappend shares [format "%s %d (%.1f%%)" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
set slvt [expr {100.0 * $count(SLVT) / $cells}]
set verdict [expr {$slvt <= $limit ? "PASS" : "FAIL"}]
puts [format "%s vt_share %s: %s of %d cells, %d physical cells left out, SLVT limit %.0f%%" \
  $verdict [$block getName] [join $shares ", "] $cells $physical $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
