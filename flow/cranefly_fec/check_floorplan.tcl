# =============================================================================
# check_floorplan.tcl : hold the top floorplan to its targets
# =============================================================================

read_db $::env(CHECK_ODB)
source $::env(FLOORPLAN_TARGETS)
source [file join [file dirname [info script]] framer_cells.tcl]

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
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

# The first few faults of a list, for the verdict line
proc first_few {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? {, ...} : {}}])"
}

proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}

# Layer and box of a port's only pin shape, empty when it has none or several
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 1} {
    return {}
  }
  return [lindex $boxes 0]
}

proc framer_port {direction name} {
  if {$name eq "valid"} {
    return fbus_${direction}_valid
  }
  return "fbus_${direction}_data\[$name\]"
}

# -----------------------------------------------------------------------------
# Tiles and spine
# -----------------------------------------------------------------------------

set north_tiles {}
set south_tiles {}
set memory_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "check_tile"} {
    set box [$inst getBBox]
    if {[$box yMin] > [$die yCenter]} {
      lappend north_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend south_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    set memory_height [expr {max($memory_height, [$master getHeight])}]
  }
}
set north_tiles [lsort -integer -index 0 $north_tiles]
set south_tiles [lsort -integer -index 0 $south_tiles]
set tiles [concat $north_tiles $south_tiles]
if {[llength $north_tiles] == 0 || [llength $south_tiles] == 0} {
  utl::error FLW 940 "[llength $north_tiles] tiles in the north row and [llength $south_tiles] in the south row"
}

set spine_top    [tcl::mathfunc::min {*}[lmap tile $north_tiles {lindex $tile 1}]]
set spine_bottom [tcl::mathfunc::max {*}[lmap tile $south_tiles {lindex $tile 3}]]
set tiles_west   [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 0}]]
set tiles_east   [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 2}]]

# -----------------------------------------------------------------------------
# Framer pins
# -----------------------------------------------------------------------------

set names [list valid]
for {set bit 0} {$bit < 512} {incr bit} {
  lappend names $bit
}

set pairs    0
set apart    {}
set off_edge {}
set pin_y    [dict create]
foreach name $names {
  set in  [pin_box [framer_port in $name]]
  set out [pin_box [framer_port out $name]]
  if {$in eq {} || $out eq {}} {
    lappend apart "$name unplaced"
    continue
  }
  lassign $in in_layer in_x1 in_y1 in_x2 in_y2
  lassign $out out_layer out_x1 out_y1 out_x2 out_y2
  dict set pin_y in $name [expr {$in_y1 + $in_y2}]
  dict set pin_y out $name [expr {$out_y1 + $out_y2}]
  if {$in_layer ne $out_layer || $in_y1 != $out_y1 || $in_y2 != $out_y2} {
    lappend apart "$name $in_layer [microns $in_y1] $out_layer [microns $out_y1]"
    continue
  }
  if {$in_x1 != [$die xMin] || $out_x2 != [$die xMax]} {
    lappend off_edge "$name at x [microns $in_x1] and [microns $out_x2]"
    continue
  }
  incr pairs
}
verdict framer_pins [expr {$pairs == $target(framer_bits)}] "$pairs pairs matched, target $target(framer_bits)"
verdict framer_pins [expr {[llength $apart] == 0}] \
  "[llength $apart] pairs apart in layer or height[first_few $apart]"
verdict framer_pins [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] pairs with the input off the west edge or the output off the east edge[first_few $off_edge]"

# -----------------------------------------------------------------------------
# Framer slots
# -----------------------------------------------------------------------------

# Pin and strap heights are kept doubled, so that every centre is a whole
# number of database units.
set origin [expr {2 * [dbu $target(slot_origin)]}]
set pitch  [expr {2 * [dbu $target(slot_pitch)]}]

proc slot_y {slot} {
  return [microns [expr {($::origin + $slot * $::pitch) / 2}]]
}

# M6 straps across every tile column, and the slots within one slot of each
set straps 0
set taken  [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $target(bus_layer)} continue
      if {[$box xMin] > $tiles_west || [$box xMax] < $tiles_east} continue
      incr straps
      set centre [expr {double([$box yMin] + [$box yMax] - $origin) / $pitch}]
      for {set slot [expr {int(ceil($centre - 1))}]} {$slot <= $centre + 1} {incr slot} {
        dict set taken $slot 1
      }
    }
  }
}
verdict framer_slots [expr {$straps > 0}] "$straps $target(bus_layer) straps across every tile column"

set slot_of   [dict create]
set off_grid  {}
set on_strap  {}
set placed    0
foreach side {in out} {
  if {![dict exists $pin_y $side]} continue
  dict for {name height} [dict get $pin_y $side] {
    incr placed
    if {($height - $origin) % $pitch != 0} {
      lappend off_grid "$side $name at [microns [expr {$height / 2}]]"
      continue
    }
    set slot [expr {($height - $origin) / $pitch}]
    dict set slot_of $side $name $slot
    if {[dict exists $taken $slot]} {
      lappend on_strap "$side $name at [slot_y $slot]"
    }
  }
}
verdict framer_slots [expr {$placed == 2 * $target(framer_bits) && [llength $off_grid] == 0}] \
  "[expr {$placed - [llength $off_grid]}] of [expr {2 * $target(framer_bits)}] framer pins on the slot grid[first_few $off_grid]"
verdict framer_slots [expr {$straps > 0 && [llength $on_strap] == 0}] \
  "[llength $on_strap] framer pins within one slot of an M6 strap[first_few $on_strap]"

# Bands from the spine outward, over free slots only
set north_band [list valid]
for {set bit 256} {$bit < 512} {incr bit} {
  lappend north_band $bit
}
set south_band {}
for {set bit 255} {$bit >= 0} {incr bit -1} {
  lappend south_band $bit
}

proc first_free {slot step} {
  while {[dict exists $::taken $slot]} {
    incr slot $step
  }
  return $slot
}

set gap [expr {2 * [dbu $target(band_gap)]}]
set north_first [first_free [expr {int(ceil(double(2 * $spine_top + $gap - $origin) / $pitch))}] 1]
set south_first [first_free [expr {int(floor(double(2 * $spine_bottom - $gap - $origin) / $pitch))}] -1]

foreach {band first step} [list north $north_first 1 south $south_first -1] {
  set band_names [set ${band}_band]
  foreach side {in out} {
    set breaks {}
    set expected $first
    foreach name $band_names {
      if {![dict exists $slot_of $side $name]} {
        lappend breaks "$name off the grid"
        break
      }
      set slot [dict get $slot_of $side $name]
      if {$slot != $expected} {
        lappend breaks "$name at [slot_y $slot], not [slot_y $expected]"
        break
      }
      set expected [first_free [expr {$slot + $step}] $step]
    }
    set last [lindex $band_names end]
    verdict framer_slots [expr {[llength $breaks] == 0}] \
      "$band band $side pins [lindex $band_names 0] to $last from [slot_y $first] on consecutive free slots[first_few $breaks]"
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

# The floorplan holds only constraints for these ports, and the pin placer
# follows them at placement. They are placed here in the same way, in memory
# alone, so that their edges can be read.
if {[catch {place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$::env(PLACE_PINS_ARGS)} message]} {
  verdict pin_sides 0 "pin placement failed: $message"
}

proc pin_edge {box} {
  global die
  lassign $box layer x1 y1 x2 y2
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  if {$y2 == [$die yMax]} { return north }
  if {$y1 == [$die yMin]} { return south }
  return inside
}

set side_ports   [dict create]
set unassigned   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match fbus_* $name]} continue
  set found ""
  foreach {side patterns} $target(pin_sides) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $side
      }
    }
  }
  if {$found eq ""} {
    lappend unassigned $name
  } else {
    dict lappend side_ports $found $name
  }
}
verdict pin_sides [expr {[llength $unassigned] == 0}] "[llength $unassigned] ports on no edge's list[first_few $unassigned]"

foreach {side patterns} $target(pin_sides) {
  set ports {}
  if {[dict exists $side_ports $side]} {
    set ports [dict get $side_ports $side]
  }
  set wrong {}
  foreach name $ports {
    set box [pin_box $name]
    if {$box eq {}} {
      lappend wrong "$name unplaced"
      continue
    }
    set edge [pin_edge $box]
    lassign $box layer x1 y1 x2 y2
    if {$edge ne $side} {
      lappend wrong "$name $edge"
    } elseif {$side in {west east} && ($y1 < $spine_bottom || $y2 > $spine_top)} {
      lappend wrong "$name at y [microns $y1]"
    }
  }
  set within [expr {$side in {west east} ? " within the spine" : ""}]
  verdict pin_sides [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
    "[llength $ports] ports $patterns, [llength $wrong] off the $side edge$within[first_few $wrong]"
}

# -----------------------------------------------------------------------------
# Bus layers
# -----------------------------------------------------------------------------

set on_layer 0
set off_layer {}
foreach name $names {
  foreach side {in out} {
    set port [framer_port $side $name]
    set box [pin_box $port]
    if {[lindex $box 0] eq $target(bus_layer)} {
      incr on_layer
    } else {
      lappend off_layer "$port [expr {$box eq {} ? {unplaced} : [lindex $box 0]}]"
    }
  }
}
verdict bus_layers [expr {$on_layer == 2 * $target(framer_bits)}] \
  "$on_layer of [expr {2 * $target(framer_bits)}] framer pins on $target(bus_layer)[first_few $off_layer]"
verdict bus_layers [expr {$::env(MAX_ROUTING_LAYER) eq $target(top_routing_layer)}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $target(top_routing_layer)"

# Sized nets of each bit, from the first-stage inverter on
set kept 0
set loose {}
foreach name $names {
  set west [$block findInst framer_west_repeater_$name]
  set east [$block findInst framer_east_repeater_$name]
  if {$west eq "NULL" || $east eq "NULL"} {
    lappend loose "$name without repeaters"
    continue
  }
  set nets [list [signal_net $west INPUT] [signal_net $west OUTPUT] [signal_net $east OUTPUT]]
  if {[signal_net $east INPUT] ne [lindex $nets 1] || "NULL" in $nets} {
    lappend loose "$name repeaters apart"
    continue
  }
  set driver [lindex [stage_driver [lindex $nets 0]] 0]
  if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
    lappend loose "$name fed by no inverter"
    continue
  }
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      incr kept
    } else {
      lappend loose [$net getName]
    }
  }
}
verdict bus_layers [expr {$kept == 3 * $target(framer_bits)}] \
  "$kept of [expr {3 * $target(framer_bits)}] bus nets do-not-touch[first_few $loose]"

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------

set columns [lsort -unique [lmap tile $tiles {list [lindex $tile 0] [lindex $tile 2]}]]
set columns [lsort -integer -index 0 $columns]
set halo [dbu $::env(MACRO_ROWS_HALO_X)]

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

set placed_repeaters 0
set misplaced {}
set spans {}
if {[llength $columns] == 4} {
  set channels [dict create \
    west [list [expr {[lindex $columns 0 1] + $halo}] [expr {[lindex $columns 1 0] - $halo}]] \
    east [list [expr {[lindex $columns 2 1] + $halo}] [expr {[lindex $columns 3 0] - $halo}]]]
  foreach name $names {
    if {![dict exists $pin_y in $name]} {
      lappend misplaced "$name without a pin"
      continue
    }
    set height [dict get $pin_y in $name]
    foreach side {west east} {
      set inst [$block findInst framer_${side}_repeater_$name]
      if {$inst eq "NULL" || ![$inst isPlaced]} {
        lappend misplaced "$side $name unplaced"
        continue
      }
      set box [$inst getBBox]
      lassign [dict get $channels $side] low high
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend misplaced "[$inst getName] is [[$inst getMaster] getName]"
        continue
      }
      if {[$box xMin] < $low || [$box xMax] > $high} {
        lappend misplaced "[$inst getName] at x [microns [$box xMin]]"
        continue
      }
      set on_row 0
      if {[dict exists $rows [$box yMin]]} {
        foreach span [dict get $rows [$box yMin]] {
          lassign $span row_low row_high row_top
          if {[$box xMin] >= $row_low && [$box xMax] <= $row_high && [$box yMax] == $row_top
              && 2 * [$box yMin] <= $height && $height < 2 * $row_top} {
            set on_row 1
          }
        }
      }
      if {!$on_row} {
        lappend misplaced "[$inst getName] at y [microns [$box yMin]], pin at [microns [expr {$height / 2}]]"
        continue
      }
      incr placed_repeaters
    }
  }
  dict for {side span} $channels {
    lappend spans "$side [microns [lindex $span 0]] to [microns [lindex $span 1]]"
  }
  verdict repeaters [expr {$placed_repeaters == 2 * $target(framer_bits)}] \
    "$placed_repeaters of [expr {2 * $target(framer_bits)}] repeaters in their channel ([join $spans {, }]) on the row of their pin[first_few $misplaced]"
} else {
  verdict repeaters 0 "[llength $columns] tile columns, not four"
}

# -----------------------------------------------------------------------------
# Spine height
# -----------------------------------------------------------------------------

set spine_height [expr {$spine_top - $spine_bottom}]
set spine_low    [expr {$memory_height + 2 * [dbu $target(spine_margin)]}]
set spine_high   [expr {$spine_low + [dbu $target(spine_slack)]}]
verdict spine [expr {$memory_height > 0 && $spine_height >= $spine_low && $spine_height <= $spine_high}] \
  "[microns $spine_height] um between the tile rows, tallest memory [microns $memory_height] um, target [microns $spine_low] to [microns $spine_high] um"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set width  [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set area   [expr {$width * $height}]
verdict outline [expr {$area <= $target(die_area)}] \
  [format "die %.3f x %.3f um, %.0f um2, target at most %s um2" $width $height $area $target(die_area)]
lassign $target(aspect) low high
verdict outline [expr {$width / $height >= $low && $width / $height <= $high}] \
  [format "width over height %.3f, target %s to %s" [expr {$width / $height}] $low $high]

# Channels and edge distances of both tile rows
set channels {}
set edges    {}
foreach row [list $north_tiles $south_tiles] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend channels [expr {[lindex $right 0] - [lindex $left 2]}]
  }
  set west [expr {[lindex $row 0 0] - [$die xMin]}]
  set east [expr {[$die xMax] - [lindex $row end 2]}]
  lappend edges [list [expr {$west + $east}] $west $east]
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
verdict outline [expr {[llength $channels] > 0 && $widest <= [dbu $target(channel)]}] \
  "[llength $channels] channels between tile columns, widest [microns $widest] um, target at most $target(channel) um"
lassign [lindex [lsort -integer -index 0 $edges] end] edge_sum west east
verdict outline [expr {$edge_sum <= [dbu $target(edges)]}] \
  "tiles [microns $west] um from the west edge and [microns $east] um from the east edge, sum [microns $edge_sum] um, target at most $target(edges) um"

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

foreach {fence end} {framer_first_stage west framer_second_stage east} {
  set region [$block findRegion $fence]
  if {$region eq "NULL"} {
    verdict fences 0 "$fence is missing"
    continue
  }
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    verdict fences 0 "$fence has [llength $boxes] boxes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set at_end [expr {$end eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  verdict fences [expr {[$box getDX] == [dbu $target(fence_width)] && $at_end && $in_spine && [$region getRegionType] eq $target(fence_type)}] \
    "$fence [$region getRegionType] [microns [$box xMin]] to [microns [$box xMax]] by [microns [$box yMin]] to [microns [$box yMax]] um, target $target(fence_width) um wide $target(fence_type) at the $end end of the spine"
}

# Stage flip-flops found from the framer ports through their buffers
proc fence_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "none" : [$group getName]}]
}

set fenced {first 0 second 0}
set astray {}
foreach name $names {
  set in_net [[$block findBTerm [framer_port in $name]] getNet]
  set flops {}
  foreach inst [stage_loads $in_net] {
    if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    lappend astray "in $name reaches [llength $flops] flip-flops"
  } elseif {[fence_of [lindex $flops 0]] eq "framer_first_stage"} {
    dict incr fenced first
  } else {
    lappend astray "[[lindex $flops 0] getName] in [fence_of [lindex $flops 0]]"
  }

  set out_net [[$block findBTerm [framer_port out $name]] getNet]
  set flop [lindex [stage_driver $out_net] end]
  if {$flop eq "" || ![[$flop getMaster] isSequential]} {
    lappend astray "out $name driven by no flip-flop"
  } elseif {[fence_of $flop] eq "framer_second_stage"} {
    dict incr fenced second
  } else {
    lappend astray "[$flop getName] in [fence_of $flop]"
  }
}
verdict fences [expr {[dict get $fenced first] == $target(framer_bits) && [dict get $fenced second] == $target(framer_bits)}] \
  "[dict get $fenced first] first-stage and [dict get $fenced second] second-stage flip-flops in their fences, target $target(framer_bits) each[first_few $astray]"

# -----------------------------------------------------------------------------
# Supply rails
# -----------------------------------------------------------------------------

# How far along its M2 rail a cell can sit from the nearest via up to the M5
# straps. Rails and vias are matched by the row boundary that they lie on.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rail_count 0
set far_rails  {}
set farthest   0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict rails 0 "$net_name is missing"
    continue
  }
  set rails [dict create]
  set feeds [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set row [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $row_height)}]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend feeds $row [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails $row [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {row segments} $rails {
    set xs [lsort -integer [expr {[dict exists $feeds $row] ? [dict get $feeds $row] : {}}]]
    foreach segment $segments {
      lassign $segment x0 x1
      set on_rail {}
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} {
          lappend on_rail $x
        }
      }
      if {[llength $on_rail] == 0} {
        set reach [expr {$x1 - $x0}]
      } else {
        set reach [expr {max([lindex $on_rail 0] - $x0, $x1 - [lindex $on_rail end])}]
        foreach left [lrange $on_rail 0 end-1] right [lrange $on_rail 1 end] {
          set reach [expr {max($reach, ($right - $left) / 2)}]
        }
      }
      incr rail_count
      set farthest [expr {max($farthest, $reach)}]
      if {$reach > [dbu $target(rail_reach)]} {
        lappend far_rails "$net_name at y [microns [expr {$row * $row_height}]] from x [microns $x0] to [microns $x1], [llength $on_rail] vias, [microns $reach] um"
      }
    }
  }
}
verdict rails [expr {$rail_count > 0 && [llength $far_rails] == 0}] \
  "[expr {$rail_count - [llength $far_rails]}] of $rail_count supply rails within $target(rail_reach) um of a via to the M5 straps, farthest [microns $farthest] um[first_few $far_rails]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$faults} {
  puts "check_floorplan: $faults targets missed"
  exit 1
}
puts "check_floorplan: every target met"
