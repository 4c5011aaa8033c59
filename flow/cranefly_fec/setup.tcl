# =============================================================================
# setup.tcl : cranefly_fec parasitics and floorplan sizes
# =============================================================================

# ORFS sources this file inside a procedure in every session, so the sizes
# below are global for floorplan.tcl and pdn.tcl.

# =============================================================================
# Parasitics
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is built on M5
# at 19 ohm/um, so the stock figure overstates insertion delay by half.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021); these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# =============================================================================
# Floorplan sizes in um
# =============================================================================

# Sizes round up to whole sites across and whole rows up.
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 920 "$name is not among the loaded views"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set ::site_width  0.054
set ::row_height  0.270

lassign [master_size check_tile]         ::tile_width   ::tile_height
lassign [master_size fakeram7_256x32]    ::llr_width    ::llr_height
lassign [master_size fakeregfile_128x64] ::bank_width   ::bank_height
lassign [master_size fakeram7_128x64]    ::decision_width ::decision_height

# Tiles and channels; place_macro moves each tile by up to one track, so the
# channel is set short of its 12 um limit.
set ::channel_width    11.88
set ::tile_pitch       [snap_up [expr {$::tile_width + $::channel_width}] $::site_width]

# Spine: the tallest memory with full-width rows above and below it for the
# spine's own wiring. The framer bus runs over the tile rows instead.
set ::spine_margin     5.4
set ::spine_height     [snap_up [expr {$::llr_height + 2 * $::spine_margin}] $::row_height]

# Die edge to the tiles, room for the pins and their first wires. Across,
# the tiles of two abutted slices stand 11.88 um apart, like the channels.
set ::edge_margin_x    [snap_up 5.94 $::site_width]
set ::edge_margin_y    [snap_up 5.4 $::row_height]

set ::die_width        [snap_up [expr {2 * $::edge_margin_x + 3 * $::tile_pitch + $::tile_width}] $::site_width]
set ::die_height       [snap_up [expr {2 * $::edge_margin_y + 2 * $::tile_height + $::spine_height}] $::row_height]
set ::spine_bottom     [snap_up [expr {$::edge_margin_y + $::tile_height}] $::row_height]
set ::spine_top        [expr {$::spine_bottom + $::spine_height}]
set ::die_centre       [expr {$::die_width / 2}]

# The core stands two rows inside the die, so that the outer rails keep their
# vias (PDN-0195) and the cells on them reach the grid.
set ::core_inset       [expr {2 * $::row_height}]

set ::env(DIE_AREA)    "0 0 $::die_width $::die_height"
set ::env(CORE_AREA)   "$::core_inset $::core_inset [expr {$::die_width - $::core_inset}] [expr {$::die_height - $::core_inset}]"

# =============================================================================
# Framer bus slots and the M6 straps
# =============================================================================

# Framer pins stand on every other M6 track. The M6 straps are centred on
# slots, 21 slots apart, so that each strap takes the same three slots along
# every band and the pins of a slice line up with those of the next.
set ::slot_origin      0.016
set ::slot_pitch       0.128
set ::m6_strap_width   0.288
set ::m6_strap_pitch   [expr {42 * $::slot_pitch}]
set ::m6_strap_offset  [expr {15 * $::slot_pitch + $::slot_origin - $::core_inset}]
