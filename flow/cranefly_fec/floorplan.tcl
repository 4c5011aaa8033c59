# =============================================================================
# floorplan.tcl : top-level die, macros, pins and keep-outs
# =============================================================================

# The die outline and the spine's place come from setup.tcl, which derives
# them from the tile's size.

set block [ord::get_db_block]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Check tiles
# =============================================================================

# Tile t owns scan chains 8t to 8t+7, so its number is read from the port
# that drives its first chain input. Tiles 0 to 3 form the north row in R0,
# 4 to 7 the south row in MX, so that both rows face the spine with their pins.
foreach tile [instances_of check_tile] {
  set chain_net [[$tile findITerm "scan_in\[0\]"] getNet]
  set port [lindex [$chain_net getBTerms] 0]
  if {$port eq "" || ![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
    utl::error FLW 921 "[$tile getName] has no scan_in port on its first chain"
  }
  set number [expr {$chain / 8}]
  set column [expr {$number % 4}]
  set x [expr {$::edge_margin_x + $column * $::tile_pitch}]
  if {$number < 4} {
    place_fixed $tile $x $::spine_top R0
  } else {
    place_fixed $tile $x $::edge_margin_y MX
  }
}

# =============================================================================
# Memories
# =============================================================================

# Every memory has its pins on one edge on M4, with a pin channel in front of
# it. The LLR buffers face east and the extrinsic banks and the decision store
# face west, all towards the centre logic between them. The banks have 212
# pins on a 33.6 um edge, so their channels are wider.
set llr_channel   8.64
set bank_channel  12.96
set centre_width  64.8
set centre_left   [snap_up [expr {$::die_centre - $centre_width / 2}] $::site_width]
set centre_right  [expr {$centre_left + $centre_width}]
set pin_channels  {}

proc spine_row {height} {
  return [expr {$::spine_bottom + round(($::spine_height - $height) / 2 / $::row_height) * $::row_height}]
}

set slot  [snap_up [expr {$::llr_width + $llr_channel}] $::site_width]
set index 0
foreach memory [instances_of fakeram7_256x32] {
  set x [expr {$centre_left - (4 - $index) * $slot}]
  place_fixed $memory $x [spine_row $::llr_height] MY
  lappend pin_channels [list [expr {$x + $::llr_width}] [expr {$x + $slot}]]
  incr index
}

set slot  [snap_up [expr {$::bank_width + $bank_channel}] $::site_width]
set index 0
foreach memory [concat [instances_of fakeregfile_128x64] [instances_of fakeram7_128x64]] {
  set x [expr {$centre_right + $index * $slot + $bank_channel}]
  place_fixed $memory $x [spine_row [ord::dbu_to_microns [[$memory getMaster] getHeight]]] R0
  lappend pin_channels [list [expr {$x - $bank_channel}] $x]
  incr index
}

# =============================================================================
# Port buffers
# =============================================================================

# The ports are buffered here rather than at global placement, so that the
# fences below can hold the buffers too.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# =============================================================================
# Framer stages
# =============================================================================

# Each framer register has its input port at one end of the die and its
# output port at the other, so the placer has no reason to keep either stage
# near its port. The first stage is held at the west end of the spine and the
# second at the east end, each with its port buffers, its clock gate and the
# inverters beside its flip-flops. framer.tcl places the bus repeaters.
source [file join [file dirname [info script]] framer_cells.tcl]

set first_stage  {}
set second_stage {}
foreach bit [framer_bits] {
  lappend first_stage [dict get $bit in_buffer] [dict get $bit first_flop] [dict get $bit inverter]
  lappend second_stage [dict get $bit out_buffer] {*}[stage_driver [signal_net [dict get $bit out_buffer] INPUT]]
}
lappend first_stage  {*}[clock_gates_of $first_stage]
lappend second_stage {*}[clock_gates_of $second_stage]

# A fence holds its cells within spans of the spine, clear of the tiles by
# their row halo. The framer bands admit only their stages.
proc fence {name type cells spans} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  foreach span $spans {
    lassign $span x1 x2
    odb::dbBox_create $region [microns $x1] [microns [expr {$::spine_bottom + 1.08}]] \
      [microns $x2] [microns [expr {$::spine_top - 1.08}]]
  }
  set group [odb::dbGroup_create $region $name]
  set cells [lsort -unique $cells]
  foreach cell $cells {
    $group addInst $cell
  }
  utl::info FLW 922 "$name holds [llength $cells] cells"
}

# Each band is wide enough that the M7 tracks over it take the jogs of one
# tile row's 257 input pins down to their port buffers.
set framer_band 21.6

fence framer_first_stage EXCLUSIVE $first_stage [list [list 0 $framer_band]]
fence framer_second_stage EXCLUSIVE $second_stage [list [list [expr {$::die_width - $framer_band}] $::die_width]]

# The rest of the top's logic is held in the spine between the bands, away
# from the margins, the channels between tiles and the memories' pin channels,
# which stay open to repair buffers. Placement blockages would not serve: the
# global placer adds every blockage's area to each fence as if it lay inside.
set framer_cells {}
foreach cell [concat $first_stage $second_stage] {
  dict set framer_cells $cell 1
}
set spine_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $framer_cells $inst]} {
    lappend spine_cells $inst
  }
}
set spans {}
set left $framer_band
foreach channel [lsort -real -index 0 $pin_channels] {
  lappend spans [list $left [lindex $channel 0]]
  set left [lindex $channel 1]
}
lappend spans [list $left [expr {$::die_width - $framer_band}]]
fence spine_logic INCLUSIVE $spine_cells $spans

# =============================================================================
# Pins
# =============================================================================

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Streams enter and leave within the spine's height. The framer pins are
# placed by framer.tcl.
set spine_span "$::spine_bottom-$::spine_top"
set_io_pin_constraint -region left:$spine_span \
  -pin_names [port_names {llr_data[*] llr_valid llr_last llr_ready}]
set_io_pin_constraint -region right:$spine_span \
  -pin_names [port_names {dec_data[*] dec_valid dec_last dec_ready}]

# AHB-Lite at the north edge over the centre channel
set ahb_span "[expr {$::die_centre - 30}]-[expr {$::die_centre + 30}]"
set_io_pin_constraint -region top:$ahb_span \
  -pin_names [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}]

# Clock, reset, scan enable and the top's own chains at the south centre;
# each tile column's chains below that column.
set south_span "[expr {$::die_centre - 30}]-[expr {$::die_centre + 30}]"
set centre_pins [port_names {clk rst_n scan_en}]
for {set chain 64} {$chain < 72} {incr chain} {
  lappend centre_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:$south_span -pin_names $centre_pins

for {set column 0} {$column < 4} {incr column} {
  set column_pins {}
  foreach number [list $column [expr {$column + 4}]] {
    for {set chain [expr {8 * $number}]} {$chain < 8 * $number + 8} {incr chain} {
      lappend column_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set x [expr {$::edge_margin_x + $column * $::tile_pitch}]
  set_io_pin_constraint -region bottom:$x-[expr {$x + $::tile_width}] -pin_names $column_pins
}
