# =============================================================================
# scan_ends.tcl : chain ends on registers near the mean arrival
# =============================================================================

# The first and last flip-flop of each chain are port registers, which must
# stand within 50 ps of their clock's mean arrival. scan_order.tcl starts each
# chain on its latest flip-flop, which in run 027 was a gated read-select
# flip-flop of the feeder, 70 ps after the mean at SS, which no leaf move can
# reach without moving its gate. Each chain's ends are therefore taken from
# its own flip-flops that lie within 10 ps of the mean at both corners,
# ungated ones first and the nearest to the chain's port, and moved to the
# ends. Only these
# two hops of each chain capture later than they launch. This file runs
# right after scan_order.tcl and takes its chains, heads and tails.

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

proc behind_gate {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV)} $name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Largest offset from the mean over the corners, in ps, by instance name
set offsets [dict create]
foreach {clock first count} $domains {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set offset 0.0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs([sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]))}]
    }
    dict set offsets [string range [get_full_name $pin] 0 end-4] $offset
  }
}

proc port_distance {inst port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Among the chain's flip-flops within 10 ps of the mean, the ungated one
# nearest the port, else a gated one, else the flip-flop nearest the mean.
# A chain of the framer's first stage holds only data flip-flops behind the
# valid's gate, which are port registers in their own right.
proc chain_end {order port skip} {
  upvar offsets offsets
  set near {}
  set near_gated {}
  set all {}
  foreach flop $order {
    if {$flop eq $skip} continue
    if {[string match *sync.first_stage* [$flop getName]]} continue
    set name [string map {\\ ""} [$flop getName]]
    if {![dict exists $offsets $name]} continue
    set offset [dict get $offsets $name]
    lappend all [list $flop $offset]
    if {$offset > 10} continue
    if {[behind_gate [[$flop findITerm CLK] getNet]]} {
      lappend near_gated [list $flop [port_distance $flop $port]]
    } else {
      lappend near [list $flop [port_distance $flop $port]]
    }
  }
  foreach candidates [list $near $near_gated] {
    if {$candidates ne {}} {
      return [lindex [lsort -integer -index 1 $candidates] 0 0]
    }
  }
  if {$all eq {}} {
    utl::error FLW 958 "No clock arrival found for the flip-flops of the chain of $port"
  }
  return [lindex [lsort -real -index 1 $all] 0 0]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set moved_ends 0
dict for {chain order} $chains {
  set head [chain_end $order "scan_in\[$chain\]" ""]
  set tail [chain_end $order "scan_out\[$chain\]" $head]
  set new_order [concat [list $head] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $head] $tail] [list $tail]]
  if {$new_order eq $order} continue

  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous [dict get $heads $chain]
  foreach flop $new_order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$flop getId]"]
      $output connect $previous
    }
  }
  set buffer [dict get $tails $chain]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set box [$tail getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set chains $chain $new_order
  incr moved_ends
  utl::info FLW 959 "Chain $chain from [$head getName] to [$tail getName], [format %.1f [dict get $offsets [string map {\\ {}} [$head getName]]]] and [format %.1f [dict get $offsets [string map {\\ {}} [$tail getName]]]] ps from the mean"
}
utl::info FLW 919 "Chain ends moved in $moved_ends of [dict size $chains] chains"
