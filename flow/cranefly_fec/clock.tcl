# =============================================================================
# clock.tcl : memories onto the register tree, then repair
# =============================================================================

# -----------------------------------------------------------------------------
# Memory clock pins
# -----------------------------------------------------------------------------

# Each memory pin is placed beside the leaf net, among those that the pin's
# own clock net feeds through buffers alone, whose driver lies nearest to
# the pin. Gated branches are never taken, and neither are the leaves of the
# macro tree, whose tiles count as sequential.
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock buffer of the tree's own kind for one sink, placed at the given
# point or else just outside the sink's instance on the side of the pin, and
# legalized later
proc sink_buffer {name feed iterm {point {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  if {$point ne {}} {
    lassign $point x y
  } else {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set width [[$buffer getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $width - 500}]
    } else {
      set x [expr {[$box xMax] + 500}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set memory 0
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

  # A memory's clock pin is 25 fF, as much as 50 registers, and three of
  # them on one leaf slowed its registers by 100 ps. Each memory therefore
  # gets a buffer of its own, fed from the net above that leaf, so that it
  # is clocked at the leaves' level and loads no leaf.
  set feed $best
  set driver [driver_iterm $best]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  sink_buffer clkbuf_memory_$memory $feed $iterm
  incr memory
  utl::info FLW 932 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets its own buffer on [$feed getName], beside leaf [$best getName]"
}

# -----------------------------------------------------------------------------
# Clock pins far from their driver
# -----------------------------------------------------------------------------

# The tree builder hangs a lone register, far from any cluster, on a branch
# net (the framer's valid flop was 125 um from its driver, 133 ps of slew at
# TT), and its delay buffers can serve clock gates at both ends of the spine.
# A clock gate further than 60 um from its driver gets a buffer halfway on
# the same net, which halves the wire that either end drives and keeps its
# level. Registers that far away are hung again after the constraints are
# read, below.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set follow 0
    if {[$master isBlock]} {
      continue
    } elseif {[string match ICG* [$master getName]]} {
      lappend sinks [list $net $iterm]
      set follow 1
    } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      set follow 1
    } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [list $net $iterm]
    }
    if {!$follow} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

set stray_limit [ord::microns_to_dbu 60]
set stray 0
set stray_registers {}
foreach clock_port {clk hclk} {
  foreach sink [clock_sinks [[$block findBTerm $clock_port] getNet]] {
    lassign $sink net iterm
    lassign [driver_location $net] driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $stray_limit} continue
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend stray_registers [list $clock_port $iterm $distance]
      continue
    }
    set halfway [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
    sink_buffer clkbuf_stray_$stray $net $iterm $halfway
    incr stray
    utl::info FLW 933 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets its own buffer halfway to the driver of [$net getName], [ord::dbu_to_microns $distance] um away"
  }
}
global_connect

# -----------------------------------------------------------------------------
# Repair on the built tree
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
# ORFS sources this file inside a procedure, hence the global names.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Registers far from their driver
# -----------------------------------------------------------------------------

# Such a register is hung again on the nearest net of its clock's ungated
# tree, through as many buffers beside it as bring its arrival at the slow
# corner to within 15 ps of the mean of the clock's registers. One buffer
# halfway on the old net made the framer's valid flop 67 ps later than the
# other port registers (run 012), and one buffer on the net above the
# nearest leaf made it 120 ps later, on a long wire of that net.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc slow_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

foreach entry $stray_registers {
  lassign $entry clock_port iterm distance
  set port_net [[$block findBTerm $clock_port] getNet]

  set total 0.0
  set count 0
  foreach sink [clock_sinks $port_net] {
    set register [lindex $sink 1]
    if {[string match ICG* [[[$register getInst] getMaster] getName]]} continue
    set total [expr {$total + [slow_arrival $register]}]
    incr count
  }
  set mean [expr {$total / $count}]

  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets $port_net] {
    if {$net eq [$iterm getNet]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $driver_distance < $best_distance} {
      set best $net
      set best_distance $driver_distance
    }
  }

  set feed $best
  set stages 0
  while {$stages < 8} {
    set buffer [sink_buffer clkbuf_stray_${stray}_$stages $feed $iterm]
    set feed [[$buffer findITerm Y] getNet]
    incr stages
    estimate_parasitics -placement
    set arrival [slow_arrival $iterm]
    if {$arrival >= $mean - 15} break
  }
  incr stray
  utl::info FLW 935 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName], [ord::dbu_to_microns $distance] um from its driver, hangs on [$best getName] through $stages buffers, [format %.1f $arrival] ps against a mean of [format %.1f $mean] ps"
}
global_connect
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/cranefly_fec/hold_margin.tcl

# The port budgets count from the clock of a register near the mean arrival,
# with the derates on both clock paths, so each of the framer's 513 inputs
# needs about 40 ps of delay at FF, and BUFx2 gives 9.5 ps. The platform
# bars the HB delay cells with its weak cells; this repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_clock_skew
