# =============================================================================
# bump_sources.tcl : IR-drop feed points under the top's bumps
# =============================================================================

# Each rail has its own 50 um grid of bump sites, VDD centred at 25 + 50k um
# and VSS 25 um further in both directions. A bump feeds every M9 strap of its
# rail that runs under its 16 um pad, at the pad's centre row and its two
# edges. The result is the [power] table of the top's sign-off configuration.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set pitch     50.0
set pad_half  8.0
set origins   {VDD 25.0 VSS 50.0}

# -----------------------------------------------------------------------------
# M9 straps by rail
# -----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $straps $name]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set x_centre [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y_low    [ord::dbu_to_microns [$shape yMin]]
      set y_high   [ord::dbu_to_microns [$shape yMax]]
      dict lappend straps $name [list $x_centre $y_low $y_high]
    }
  }
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

set output [open $::env(BUMP_SOURCES) w]
puts $output "\[power\]"
foreach {rail origin} $origins {
  set straps_of_rail [lsort -real -index 0 -unique [dict get $straps $rail]]
  if {$straps_of_rail eq {}} {
    utl::error FLW 950 "$rail has no M9 straps"
  }
  set points {}
  for {set x_bump $origin} {$x_bump <= $die_width} {set x_bump [expr {$x_bump + $pitch}]} {
    for {set y_bump $origin} {$y_bump <= $die_height} {set y_bump [expr {$y_bump + $pitch}]} {
      set fed 0
      foreach strap $straps_of_rail {
        lassign $strap x y_low y_high
        if {abs($x - $x_bump) > $pad_half} continue
        foreach y [list [expr {$y_bump - $pad_half}] $y_bump [expr {$y_bump + $pad_half}]] {
          if {$y < $y_low || $y > $y_high} continue
          lappend points [format {  ["M9", %.3f, %.3f],} $x $y]
          incr fed
        }
      }
      if {$fed == 0} {
        utl::error FLW 951 "The $rail bump at $x_bump, $y_bump um has no strap under its pad"
      }
    }
  }
  puts $output "sources.$rail = \["
  puts $output [join $points "\n"]
  puts $output "\]"
  utl::info FLW 952 "$rail: [llength $points] feed points"
}
close $output
