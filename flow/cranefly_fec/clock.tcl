# =============================================================================
# clock.tcl : memories onto the register tree, then repair
# =============================================================================

# -----------------------------------------------------------------------------
# Memory clock pins
# -----------------------------------------------------------------------------

# Each memory pin joins the leaf net, among those that the pin's own clock
# net feeds through buffers alone, whose driver lies nearest to the pin.
# Gated branches are never taken, and neither are the leaves of the macro
# tree, whose tiles count as sequential.
proc tree_leaves {net} {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
}

set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  set leaves [tree_leaves [$block findNet $net_name]]
  if {$leaves eq {}} {
    utl::error FLW 931 "Clock net $net_name has no register leaves"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 932 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$best getName], driver [ord::dbu_to_microns $best_distance] um away"
}

# -----------------------------------------------------------------------------
# Repair on the built tree
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
# ORFS sources this file inside a procedure, hence the global names.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_clock_skew
