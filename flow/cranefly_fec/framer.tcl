# =============================================================================
# framer.tcl : framer pins and bus repeaters
# =============================================================================

# Each bit of the framer bus runs over a tile row on M6 at the height of its
# pins. Its two repeaters stand at that height in the channels beside the
# outer tile columns, so that the run between them is one straight M6 wire
# and the runs to the stages in the spine's end fences are short enough that
# the spine path is never the cheaper one.

source [file join [file dirname [info script]] framer_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# =============================================================================
# Slots
# =============================================================================

# A strap takes its own slot and the slot on either side, since the wide-wire
# spacing of 0.072 um leaves too little room for a pin 0.128 um away.
set ::strap_slots {}
for {set centre [expr {$::core_inset + $::m6_strap_offset}]} {$centre < $::die_height} \
    {set centre [expr {$centre + $::m6_strap_pitch / 2}]} {
  set slot [expr {round(($centre - $::slot_origin) / $::slot_pitch)}]
  lappend ::strap_slots [expr {$slot - 1}] $slot [expr {$slot + 1}]
}

proc slot_free {slot} {
  return [expr {[lsearch -exact -integer $::strap_slots $slot] < 0}]
}

proc slot_y {slot} {
  return [expr {$::slot_origin + $slot * $::slot_pitch}]
}

# Slots counted away from the spine, north band upward and south band down
proc band_slots {first step count} {
  set found {}
  for {set slot $first} {[llength $found] < $count} {incr slot $step} {
    if {[slot_free $slot]} {
      lappend found $slot
    }
  }
  return $found
}

set band_gap    1.08
set north_first [expr {int(ceil(($::spine_top + $band_gap - $::slot_origin) / $::slot_pitch))}]
set south_first [expr {int(floor(($::spine_bottom - $band_gap - $::slot_origin) / $::slot_pitch))}]

set bits [framer_bits]
set north_names [list valid]
for {set bit 256} {$bit < 512} {incr bit} {
  lappend north_names $bit
}
set south_names {}
for {set bit 255} {$bit >= 0} {incr bit -1} {
  lappend south_names $bit
}

set slot_of [dict create]
foreach name $north_names slot [band_slots $north_first 1 [llength $north_names]] {
  dict set slot_of $name $slot
}
foreach name $south_names slot [band_slots $south_first -1 [llength $south_names]] {
  dict set slot_of $name $slot
}

# =============================================================================
# Pins
# =============================================================================

# Each input pin and its output pin share layer and height, so that slices
# abut with straight wires.
set pin_layer M6
suppress_message PPL 70
foreach bit $bits {
  set y [slot_y [dict get $slot_of [dict get $bit name]]]
  place_pin -pin_name [dict get $bit in_port] -layer $pin_layer -location [list 0 $y] \
    -pin_size {0.069 0.032} -force_to_die_boundary
  place_pin -pin_name [dict get $bit out_port] -layer $pin_layer -location [list $::die_width $y] \
    -pin_size {0.069 0.032} -force_to_die_boundary
}

# =============================================================================
# Repeater channels
# =============================================================================

# The channels between the outer tile columns and their neighbours, short of
# each tile by its row halo
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "check_tile"} {
    lappend tiles [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set columns [lsort -real -unique -index 0 $tiles]
if {[llength $columns] != 4} {
  utl::error FLW 934 "[llength $columns] tile columns, not four"
}
set halo $::env(MACRO_ROWS_HALO_X)
set west_channel [list [expr {[lindex $columns 0 1] + $halo}] [expr {[lindex $columns 1 0] - $halo}]]
set east_channel [list [expr {[lindex $columns 2 1] + $halo}] [expr {[lindex $columns 3 0] - $halo}]]

# =============================================================================
# Cell placement
# =============================================================================

# Cells already on the rows of the spans (taps and end caps), by row
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at {low high y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $high && [$box xMax] > $low && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 935 "no row between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] at [ord::dbu_to_microns $y]"
}

# First free sites within a span on the row at height y
proc place_at_row {inst span y} {
  lassign $span low high
  set low  [microns $low]
  set high [microns $high]
  set row  [row_at $low $high [microns $y]]
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set start [expr {[$box xMin] + (max($low, [$box xMin]) - [$box xMin] + $site - 1) / $site * $site}]
  set taken {}
  if {[dict exists $::occupied [$box yMin]]} {
    set taken [dict get $::occupied [$box yMin]]
  }
  for {set x $start} {$x + $width <= min($high, [$box xMax])} {incr x $site} {
    set clear 1
    foreach interval $taken {
      lassign $interval left right
      if {$x < $right && $x + $width > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::occupied [$box yMin] [list $x [expr {$x + $width}]]
      return
    }
  }
  utl::error FLW 936 "no free site for [$inst getName] at y [ord::dbu_to_microns [$box yMin]]"
}

# A repeater in the middle of a net: the driver keeps the old net and the
# repeater drives every load on a new one.
proc insert_repeater {net master name} {
  set block [ord::get_db_block]
  set repeater [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  return $repeater
}

set inverter_master [$db findMaster INVx8_ASAP7_75t_L]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_L]

foreach bit $bits {
  set name [dict get $bit name]
  set y    [slot_y [dict get $slot_of $name]]

  set inverter [dict get $bit inverter]
  $inverter swapMaster $inverter_master

  set west_net [dict get $bit bus_net]
  set west     [insert_repeater $west_net $repeater_master "framer_west_repeater_$name"]
  place_at_row $west $west_channel $y
  set run_net  [signal_net $west OUTPUT]
  set east     [insert_repeater $run_net $repeater_master "framer_east_repeater_$name"]
  place_at_row $east $east_channel $y

  # The three nets are sized here for the 320 ps slew limit. Repair would
  # otherwise buffer them on the placement estimate, and the legalizer could
  # put such a buffer in the spine.
  foreach net [list $west_net $run_net [signal_net $east OUTPUT]] {
    $net setDoNotTouch 1
  }
}

utl::info FLW 937 "framer: [llength $bits] bits placed on slots [dict get $slot_of valid] to [dict get $slot_of 511] (north) and [dict get $slot_of 255] to [dict get $slot_of 0] (south)"
