# =============================================================================
# scan_order.tcl : cut scan chains again along the built clock tree
# =============================================================================

# Hold on a scan hop is set by the skew between its two flip-flops, and hops
# between different clock leaves carried nearly every hold buffer. Once the
# tree is built, each domain's flip-flops are cut into chains of whole leaves
# taken west to east, and each chain runs from its latest clock arrival at
# the fast corner to its earliest, so that no hop captures later than it
# launches. The scan ports, their buffers and the chain lengths stay.

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_common.tcl]

# -----------------------------------------------------------------------------
# Clock leaf and arrival of each flip-flop
# -----------------------------------------------------------------------------

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The database escapes brackets in names and the timer does not
set arrival [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  dict set arrival [string map {\\ ""} [string range $name 0 end-4]] [get_property $pin arrival_min_rise]
}

set flops_by_clock [dict create]
set leaf_changes_before 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock *
  if {[lindex $domains 0] ne "*"} {
    set clock [clock_source $clock_net]
  }
  set leaf [scan_driver $clock_net]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops_by_clock $clock [list $inst $leaf $x $y [dict get $arrival [string map {\\ ""} [$inst getName]]]]

  # Leaf changes along the chains as stitched at placement
  set source [scan_driver [[$inst findITerm SI] getNet]]
  while {$source ne "" && [regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
    set source [scan_driver [[$source findITerm A] getNet]]
  }
  if {$source ne "" && [string match SDFH* [[$source getMaster] getName]] &&
      [scan_driver [[$source findITerm CLK] getNet]] ne $leaf} {
    incr leaf_changes_before
  }
}

# -----------------------------------------------------------------------------
# Chains of whole leaves
# -----------------------------------------------------------------------------

set chains [dict create]
set leaf_changes_after 0
foreach {clock first count} $domains {
  set flops [dict get $flops_by_clock $clock]

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [lindex $flop 1] $flop
  }
  set leaf_order {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 2]}]
    }
    lappend leaf_order [list [lsort -integer -index 3 $members] [expr {$sum / [llength $members]}]]
  }
  set sequence {}
  foreach entry [lsort -real -index 1 $leaf_order] {
    set sequence [concat $sequence [lindex $entry 0]]
  }

  set flop_count [llength $sequence]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $flop_count / $count}]
    set last  [expr {($index + 1) * $flop_count / $count - 1}]

    # Latest leaf first, and the latest flip-flop first within a leaf
    set parts [dict create]
    foreach flop [lrange $sequence $start $last] {
      dict lappend parts [lindex $flop 1] $flop
    }
    set part_order {}
    dict for {leaf members} $parts {
      set latest [lindex [lsort -real -decreasing -index 4 $members] 0 4]
      lappend part_order [list [lsort -real -decreasing -index 4 $members] $latest]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 1 $part_order] {
      foreach flop [lindex $entry 0] {
        lappend order [lindex $flop 0]
      }
    }
    incr leaf_changes_after [expr {[dict size $parts] - 1}]

    dict set chains [expr {$first + $index}] [chain_end_clear $order [expr {$first + $index}]]
  }
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

# The net that reaches the first scan input from scan_in, through the port's
# buffers, and the buffer input that the last scan output drives towards
# scan_out
set heads [dict create]
set tails [dict create]
dict for {chain order} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set step 0} {$step < 20 && $head eq ""} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && ![$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$head eq "" && $next eq ""} break
    set net $next
  }
  if {$head eq ""} {
    utl::error FLW 917 "No scan input of chain $chain is reached from scan_in\[$chain\]"
  }
  dict set heads $chain $head

  set tail ""
  set buffer [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  for {set step 0} {$step < 20 && $buffer ne ""} {incr step} {
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
    set input [$buffer findITerm A]
    set source [scan_driver [$input getNet]]
    if {$source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
      set tail $buffer
      break
    }
    set buffer $source
  }
  if {$tail eq ""} {
    utl::error FLW 918 "No buffer between the last scan flip-flop of chain $chain and scan_out\[$chain\]"
  }
  dict set tails $chain $tail
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

dict for {chain order} $chains {
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
}

set stitched 0
dict for {chain order} $chains {
  set previous [dict get $heads $chain]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$flop getId]"]
      $output connect $previous
    }
    incr stitched
  }

  set tail [dict get $tails $chain]
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $previous
  set box [$flop getBBox]
  $tail setLocation [$box xMin] [$box yMin]
  $tail setPlacementStatus PLACED
}

# Buffers that served only the old hops
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

utl::info FLW 915 "Ordered $stitched scan flip-flops by clock leaf: $leaf_changes_after leaf changes in the chains, $leaf_changes_before before, $removed buffers of old hops removed"
