# =============================================================================
# scan_common.tcl : scan domains and chain rules for stitching
# =============================================================================

# SCAN_DOMAINS lists clock port, first chain and chain count for each clock.
# Without it every scan flip-flop shares chains 0 to SCAN_CHAINS-1.
if {[info exists ::env(SCAN_DOMAINS)]} {
  set domains $::env(SCAN_DOMAINS)
} else {
  set domains [list * 0 $::env(SCAN_CHAINS)]
}

# The clock port behind a clock pin's net, through buffers and clock gates
proc clock_source {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_source [$input getNet]]
      }
    }
  }
  return ""
}

# A chain must not end on a synchronizer's first stage, whose data input the
# capture of its chain would otherwise bring straight to scan_out, so the
# last flip-flop that is none moves to the end.
proc chain_end_clear {order chain} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *sync.first_stage* [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {[string match *sync.first_stage* [[lindex $order $end] getName]]} {
    utl::error FLW 914 "Chain $chain holds only synchronizer first stages"
  }
  return [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
}
