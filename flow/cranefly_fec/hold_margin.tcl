# =============================================================================
# hold_margin.tcl : hold margin by class of path
# =============================================================================

# Repair works to HOLD_SLACK_MARGIN past the clocks' 8 ps of uncertainty,
# which is enough for paths from the ports, whose wires are short. Two
# classes get 10 ps more, as 18 ps of uncertainty at their clock pins:
#   registers that capture tile outputs, since flat timing with each tile's
#   own netlist and wires found those paths up to 9 ps worse than the tile's
#   timing view gives, in every session
#   every other register fed by no port, before routing only (HOLD_ROUTE_MARGIN
#   set), since the extracted wires read such paths up to 12.5 ps worse than
#   the global route's estimate (run 009)
#   registers fed by a port through a net longer than 50 um (half-perimeter
#   of its pins), before routing only, since such a wire is not short: run
#   016's one hold miss (-3.4 ps at FF) was scan_in[67] through a 179 um net
#   that the estimate read 8 ps faster than extraction. Such nets feed 119
#   of the 650 port-fed registers in release 1.1 (run 021) and 167 of 648 in
#   revision 1.2 (run 023), where the framer pins stand over the tile rows
# The memories' inputs get HOLD_MEMORY_MARGIN over the 8 ps until routing.
# Each memory's clock buffer ends a long wire, which the global route reads
# far slower than the placement, and the global route's design repair
# resizes the weak delay cells of their paths: the decision store's write
# data read +0.7 ps on the global route's wires alone and -78 ps once its
# repairs had run, which its hold repair could not mend (run 029). Their
# setup slack is above 480 ps.
# Registers fed by the top's own scan inputs get HOLD_SCAN_MARGIN in place of
# the route margin, before routing only. Their chains start on registers in
# the spine, 60 um and more from the south edge's pins, and the global
# route's estimate reads that wire slower than extraction does: in run 024
# the path from scan_in[66] read 69 ps at global route and 55 ps in
# sign-off, which left +0.2 ps at FF (scan_in[69]: +1.0 ps) after repair to
# 5 ps past the 10 ps route margin.
set block [ord::get_db_block]

# A stage's SDC carries the margins of the stage before it, so every
# register starts again from the clock's own 8 ps
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  dict set registers [string map {\\ {}} [$inst getName]]/CLK [get_pins [$inst getName]/CLK]
}
set_clock_uncertainty -hold 8 [dict values $registers]

set tile_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "check_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tile_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Timer names carry no escapes, database names do
set tile_capture [dict create]
foreach path_end [find_timing_paths -from $tile_outputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK]
  if {$clock_pin ne ""} {
    dict set tile_capture [get_full_name $clock_pin] $clock_pin
  }
}
set_clock_uncertainty -hold 18 [dict values $tile_capture]
utl::info FLW 948 "[dict size $tile_capture] registers that capture tile outputs get 18 ps of hold uncertainty"

# Half-perimeter of a net's pins in um, by its timer name
proc hold_margin_net_span {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "hold margin: net $name is not in the database"
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
                  / [$block getDbUnitsPerMicron]}]
}

if {[info exists ::env(HOLD_ROUTE_MARGIN)]} {
  # scan_en reaches every flip-flop, but only under its multicycle path
  set port_capture [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set long_wire 50
  set long_ports [dict create]
  set scan_ports [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK]
    if {$clock_pin eq ""} continue
    set name [get_full_name $clock_pin]
    dict set port_capture $name 1
    if {[string match scan_in* [get_full_name [get_property $path_end startpoint]]]} {
      dict set scan_ports $name $clock_pin
      continue
    }
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      if {[hold_margin_net_span [get_full_name [get_nets -of_objects $pin]]] > $long_wire} {
        dict set long_ports $name $clock_pin
        break
      }
    }
  }

  set route_margin {}
  dict for {name pin} $registers {
    if {[dict exists $tile_capture $name] || [dict exists $scan_ports $name]} continue
    if {[dict exists $port_capture $name] && ![dict exists $long_ports $name]} continue
    lappend route_margin $pin
  }
  set uncertainty [expr {8 + $::env(HOLD_ROUTE_MARGIN)}]
  set_clock_uncertainty -hold $uncertainty $route_margin
  utl::info FLW 950 "[llength $route_margin] registers get $uncertainty ps of hold uncertainty until routing: [dict size $long_ports] of [dict size $port_capture] fed by ports over a net longer than $long_wire um, and all fed by no port; the other port-fed registers keep 8 ps"

  set scan_uncertainty [expr {8 + $::env(HOLD_SCAN_MARGIN)}]
  if {[dict size $scan_ports]} {
    set_clock_uncertainty -hold $scan_uncertainty [dict values $scan_ports]
  }
  utl::info FLW 952 "[dict size $scan_ports] registers fed by the top's scan inputs get $scan_uncertainty ps of hold uncertainty until routing"

  # Memory inputs
  set memory_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "check_tile"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend memory_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set memory_uncertainty [expr {8 + $::env(HOLD_MEMORY_MARGIN)}]
  set_clock_uncertainty -hold $memory_uncertainty $memory_pins
  utl::info FLW 949 "[llength $memory_pins] memory clock pins get $memory_uncertainty ps of hold uncertainty until routing"
}
