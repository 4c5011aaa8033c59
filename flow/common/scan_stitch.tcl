# =============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# =============================================================================

# Each chain takes a vertical stripe of its clock domain's flip-flops, up its
# west half and back down its east half, so both of its ends lie near the
# pins on the south edge. SDFH has only QN, so every chain inverts at each
# stage.

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_common.tcl]

# -----------------------------------------------------------------------------
# Scan flip-flops by location
# -----------------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock *
  if {[lindex $domains 0] ne "*"} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
  }
  set box [$inst getBBox]
  dict lappend flops_by_clock $clock \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach clock [dict keys $flops_by_clock] {
  if {[lsearch -exact $domains $clock] < 0 || [lsearch -exact $domains $clock] % 3 != 0} {
    utl::error FLW 912 "[llength [dict get $flops_by_clock $clock]] scan flip-flops on clock '$clock' have no chains"
  }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

set chains [dict create]
foreach {clock first count} $domains {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 913 "Clock '$clock' has no scan flip-flops"
  }
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set flop_count [llength $flops]
  if {$flop_count < 2 * $count} {
    utl::error FLW 910 "$flop_count scan flip-flops on clock '$clock' are too few for $count chains"
  }

  for {set index 0} {$index < $count} {incr index} {
    set start  [expr {$index * $flop_count / $count}]
    set last   [expr {($index + 1) * $flop_count / $count - 1}]
    set stripe [lrange $flops $start $last]
    set middle [expr {[llength $stripe] / 2}]
    set upward   [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set downward [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    set order [lmap entry [concat $upward $downward] {lindex $entry 0}]

    dict set chains [expr {$first + $index}] [chain_end_clear $order [expr {$first + $index}]]
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# buffer_ports may have put a buffer between a scan port and the logic
proc port_buffer {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set stitched 0
dict for {chain order} $chains {
  # The RTL leaves scan_in unread, so buffer_ports gave it no buffer
  set port_name "scan_in\[$chain\]"
  set port [$block findBTerm $port_name]
  set buffer [port_buffer $port_name]
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $port_name]
      $port connect $port_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_chain_$chain"]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
  }
  set previous [[$buffer findITerm Y] getNet]

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr stitched
  }

  # The RTL ties scan_out low. A buffer beside the last flip-flop now drives
  # the port, so that the wire to the pin loads no logic net.
  set chain_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  set port_name "scan_out\[$chain\]"
  set buffer [port_buffer $port_name]
  if {$buffer ne ""} {
    set sink [$buffer findITerm A]
    $sink disconnect
    $sink connect $chain_net
  } else {
    set port [$block findBTerm $port_name]
    $port disconnect
    $port connect $chain_net
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $chain_net
  set box [$flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

utl::info FLW 911 "Stitched $stitched scan flip-flops into [dict size $chains] chains"
