# =============================================================================
# check_floorplan.tcl : hold a placed block to its floorplan targets
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOORPLAN_TARGETS)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set faults 0

proc verdict {item pass text} {
  global faults
  if {$pass} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr faults
  }
}

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $target(utilization) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of a %s x %s um core, target %s%% to %s%%" $utilization [microns [$core dx]] [microns [$core dy]] $low $high]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set keepouts [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}]
verdict keepouts [expr {$keepouts == $target(keepouts)}] "$keepouts blockages, target $target(keepouts)"

set outside {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict keepouts [expr {[llength $outside] == 0}] "[llength $outside] cells outside the core [lrange $outside 0 4]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set signal_pins 0
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        lappend supply_layers $layer
      } elseif {[pin_edge $box] ne $target(pin_edge) || $layer ni $target(pin_layers)} {
        lappend misplaced "[$bterm getName] ([pin_edge $box] $layer)"
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
verdict pins [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] off the $target(pin_edge) edge or $target(pin_layers) [lrange $misplaced 0 4]"

set supply_layers [lsort -unique $supply_layers]
verdict supply [expr {$supply_layers eq $target(supply_layer)}] "supply pins on $supply_layers, target $target(supply_layer)"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_layer [[ord::get_db_tech] findLayer $target(top_routing_layer)]
verdict layers [expr {$::env(MAX_ROUTING_LAYER) eq $target(top_routing_layer)}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $target(top_routing_layer)"

set high_wires 0
set supply_top 0
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops && [[$decoder getLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      incr high_wires
    }
  }
}
verdict layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $target(top_routing_layer)"
set supply_target [[[ord::get_db_tech] findLayer $target(supply_layer)] getRoutingLevel]
verdict layers [expr {$supply_top == $supply_target}] "supply straps end on routing level $supply_top, target $supply_target"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wanted ""
  foreach {pattern orientation} $target(macros) {
    if {[string match $pattern [$inst getName]]} {
      set wanted $orientation
      break
    }
  }
  verdict macros [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in [$inst getOrient], target [expr {$wanted eq {} ? {none} : $wanted}]"
  lappend macros $inst
}
verdict macros [expr {[llength $macros] == $target(macro_count)}] "[llength $macros] macros, target $target(macro_count)"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Scan inputs and scan outputs that a net reaches through buffers and inverters
proc chain_loads {net} {
  set nets [list $net]
  set flops {}
  set ports {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[string match $::target(scan_out) [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
verdict chains [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flip-flops without scan [lrange $plain_flops 0 4]"

set chains 0
set chained 0
set lengths {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match $target(scan_in) [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach scan_input [lsort -dictionary $scan_inputs] {
  set net [[$block findBTerm $scan_input] getNet]
  set length 0
  set seen {}
  set end ""
  while {$net ne "NULL"} {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {$flop in $seen} break
      lappend seen $flop
      incr length
      set net [[$flop findITerm QN] getNet]
    } else {
      if {[llength $flops] == 0 && [llength $ports] == 1} {
        set end [lindex $ports 0]
      }
      break
    }
  }
  set last [expr {[llength $seen] ? [[lindex $seen end] getName] : ""}]
  set bad_end 0
  foreach pattern $target(no_chain_end) {
    if {[string match $pattern $last]} {
      set bad_end 1
    }
  }
  verdict chains [expr {$end ne "" && !$bad_end}] "$scan_input to [expr {$end eq {} ? {nowhere} : $end}], $length flip-flops, last $last"
  if {$end ne ""} {
    incr chains
    incr chained $length
    lappend lengths $length
  }
}
verdict chains [expr {$chains == $target(scan_chains)}] "$chains chains, target $target(scan_chains)"
verdict chains [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops on a chain"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$faults} {
  puts "check_floorplan: $faults targets missed"
  exit 1
}
puts "check_floorplan: every target met"
