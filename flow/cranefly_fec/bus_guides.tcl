# =============================================================================
# bus_guides.tcl : straight M6 guides for the framer runs
# =============================================================================

# Each run goes from its west repeater's output up to M6, straight east on
# the gcell rows of its repeaters and down to its east repeater's input. The
# corridor is three gcell rows high, so the detailed router can reach the
# run's own track from pins one row above or below it.
# ORFS sources this file inside a procedure, so the grid that the procedures
# below share is global.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
set ::grid_x [$grid getGridX]
set ::grid_y [$grid getGridY]
set ::die    [$block getDieArea]

proc gcell_index {lines value} {
  set index 0
  while {$index + 1 < [llength $lines] && [lindex $lines [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

proc gcell_edge {lines index last} {
  if {$index < [llength $lines]} {
    return [lindex $lines $index]
  }
  return $last
}

set layers [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
set top    [lindex $layers end]

proc add_guide {net layer via_layer columns rows term} {
  global grid_x grid_y die
  lassign $columns first_column last_column
  lassign $rows first_row last_row
  set box [odb::new_Rect [lindex $grid_x $first_column] [lindex $grid_y $first_row] \
    [gcell_edge $grid_x [expr {$last_column + 1}] [$die xMax]] \
    [gcell_edge $grid_y [expr {$last_row + 1}] [$die yMax]]]
  set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
  $guide setIsConnectedToTerm $term
}

proc pin_gcell {iterm} {
  global grid_x grid_y
  set box [$iterm getBBox]
  return [list [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set runs 0
foreach inst [$block getInsts] {
  if {![string match framer_west_repeater_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  $net clearSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends [pin_gcell $iterm]
  }
  if {[llength $ends] != 2} {
    utl::error FLW 940 "[$net getName] has [llength $ends] pins, not two"
  }
  lassign [lsort -integer -index 0 $ends] west east
  set rows [list [expr {max(0, min([lindex $west 1], [lindex $east 1]) - 1)}] \
                 [expr {min([llength $::grid_y] - 1, max([lindex $west 1], [lindex $east 1]) + 1)}]]

  foreach end [list $west $east] {
    lassign $end column row
    for {set level 0} {$level < 5} {incr level} {
      add_guide $net [lindex $layers $level] [lindex $layers [expr {$level + 1}]] \
        [list $column $column] [list $row $row] [expr {$level == 0}]
    }
    add_guide $net [lindex $layers 4] $top [list $column $column] $rows 0
  }
  add_guide $net $top $top [list [lindex $west 0] [lindex $east 0]] $rows 0
  incr runs
}
utl::info FLW 941 "bus_guides: straight M6 guides for $runs framer runs"
