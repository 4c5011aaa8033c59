# =============================================================================
# floorplan.tcl : check tile outline, pins, taps and power grid
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesized netlist
# -----------------------------------------------------------------------------

# Sizing only, before any wire exists, and before scan_en reaches every
# flip-flop through a net that only placement can buffer
repair_timing_helper -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------

# Swapped before sizing the core, so that the outline counts their area
source $::env(PROJECT_ROOT)/flow/common/scan_replace.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cell_count
}

set row_height   0.27
set site_width   0.054
set tap_area     [expr {0.108 * $row_height}]
set tap_distance 25.0
set utilization  $::env(TILE_UTILIZATION)
set growth       $::env(TILE_GROWTH)
set aspect       $::env(TILE_ASPECT)
set margin       $::env(TILE_CORE_MARGIN)
set routed_area  [expr {$cell_area * (1.0 + $growth)}]

# Taps depend on the outline, so the core is sized twice. The kit puts an
# endcap at each end of a row and staggers its taps on alternate rows.
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($routed_area + $taps * $tap_area) / $utilization}]
  set height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set width  [expr {ceil($core_area / $height / $site_width) * $site_width}]
  set rows   [expr {round($height / $row_height)}]
  set taps   [expr {round($rows * (2 + $width / (2 * $tap_distance)))}]
}

puts "Outline from the synthesized netlist"
puts [format "  cells with scan flip-flops   %8d"           $cell_count]
puts [format "  cell area                    %10.1f um2"    $cell_area]
puts [format "  growth to routing      %4.0f%% %10.1f um2"  [expr {$growth * 100}] $routed_area]
puts [format "  taps, estimated        %6d %10.1f um2"      $taps [expr {$taps * $tap_area}]]
puts [format "  routed utilization     %4.0f%%"             [expr {$utilization * 100}]]
puts [format "  core area                    %10.1f um2"    $core_area]
puts [format "  core                         %.3f x %.3f um (%d rows)" $width $height $rows]

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# One tie cell for each load
set tie_low  [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

source $::env(TAPCELL_TCL)

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M1 and M2 rails under M5 straps, which are the tile's supply pins. The top
# level joins them from its own M6 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -pitch 5.4  -offset 2.7 -spacing 0.072

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# All signal pins are on the south edge, inputs to the west, outputs to the
# east and the clock in the middle, each group in name order.
set clock_ports {}
set input_ports {}
foreach port [all_inputs -no_clocks] {
  lappend input_ports [get_name $port]
}
foreach port [all_inputs] {
  if {[get_name $port] ni $input_ports} {
    lappend clock_ports [get_name $port]
  }
}
set output_ports [lmap port [all_outputs] {get_name $port}]
set input_ports  [lsort -dictionary $input_ports]
set output_ports [lsort -dictionary $output_ports]

# Tracks of the pin layer that keep clear of the supply straps
set layer     [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set pin_width [expr {double([$layer getWidth]) / $units}]
set clearance [expr {2 * double([$layer getSpacing]) / $units + $pin_width}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
      }
    }
  }
}
set free_tracks {}
foreach track [[$block findTrackGrid $layer] getGridX] {
  set x [expr {double($track) / $units}]
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      set free 0
    }
  }
  if {$free} {
    lappend free_tracks $x
  }
}

proc free_track {x} {
  global free_tracks
  set best 0
  for {set index 1} {$index < [llength $free_tracks]} {incr index} {
    if {abs([lindex $free_tracks $index] - $x) < abs([lindex $free_tracks $best] - $x)} {
      set best $index
    }
  }
  set track [lindex $free_tracks $best]
  set free_tracks [lreplace $free_tracks $best $best]
  return $track
}

set pin_length   0.2
set edge_keepout 5.0
set clock_gap    2.0
set centre  [expr {$die_width / 2}]
set west    $edge_keepout
set east    [expr {$die_width - $edge_keepout}]

proc place_row {ports from to} {
  global pin_width pin_length
  set count [llength $ports]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set x [free_track [expr {$from + ($index + 0.5) * $step}]]
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) \
      -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] \
      -force_to_die_boundary
    incr index
  }
}

place_row $input_ports  $west [expr {$centre - $clock_gap}]
place_row $clock_ports  [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}]
place_row $output_ports [expr {$centre + $clock_gap}] $east

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

report_design_area
orfs_write_db  $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
