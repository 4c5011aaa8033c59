# =============================================================================
# top_floorplan_bad.tcl : top floorplan with one fault per checked item
# =============================================================================

# Deliberate test case for check_floorplan: reads a good floorplan from
# FLOORPLAN_ODB and writes it to DAMAGED_ODB with the faults below. The spine
# and outline items are missed through top_floorplan_bad_targets.tcl.
source [file join [file dirname [info script]] .. .. flow cranefly_fec framer_cells.tcl]

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set slot_pitch 0.128

proc pin_y {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.069 0.032} -force_to_die_boundary
}

# Framer pins: one output a slot up, next to a strap in revision 1.2
move_pin "fbus_out_data\[106\]" M6 $die_width [expr {[pin_y "fbus_out_data\[106\]"] + $slot_pitch}]

# Framer slots: bits 300 and 301 swapped, each pair still level
set low  [pin_y "fbus_in_data\[300\]"]
set high [pin_y "fbus_in_data\[301\]"]
move_pin "fbus_in_data\[300\]"  M6 0 $high
move_pin "fbus_out_data\[300\]" M6 $die_width $high
move_pin "fbus_in_data\[301\]"  M6 0 $low
move_pin "fbus_out_data\[301\]" M6 $die_width $low

# Bus layers: one input on M4, and the run of bit 17 open to repair
move_pin "fbus_in_data\[400\]" M4 0 [pin_y "fbus_in_data\[400\]"]
[signal_net [$block findInst framer_west_repeater_17] OUTPUT] setDoNotTouch 0

# Pin sides: an LLR stream pin held to the north edge
set centre [expr {$die_width / 2}]
[$block findBTerm llr_valid] resetConstraintRegion
set_io_pin_constraint -region top:[expr {$centre - 30}]-[expr {$centre + 30}] -pin_names llr_valid

# Repeaters: one a row above its pin
set repeater [$block findInst framer_east_repeater_42]
lassign [$repeater getLocation] x y
$repeater setPlacementStatus PLACED
$repeater setLocation $x [expr {$y + [ord::microns_to_dbu 0.27]}]
$repeater setPlacementStatus FIRM

# Fences: the first-stage flip-flop of bit 5 taken out of its fence
foreach inst [stage_loads [[$block findBTerm "fbus_in_data\[5\]"] getNet]] {
  if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
    [$inst getGroup] removeInst $inst
  }
}

# Supply rails: a VDD rail over the first tile with no via to the M5 straps
set rail [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $rail [[ord::get_db_tech] findLayer M2] [ord::microns_to_dbu 20] [ord::microns_to_dbu 150.111] \
  [ord::microns_to_dbu 60] [ord::microns_to_dbu 150.129] FOLLOWPIN

write_db $::env(DAMAGED_ODB)
