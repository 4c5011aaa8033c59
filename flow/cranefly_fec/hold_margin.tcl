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

if {[info exists ::env(HOLD_ROUTE_MARGIN)]} {
  # scan_en reaches every flip-flop, but only under its multicycle path
  set port_capture [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK]
    if {$clock_pin ne ""} {
      dict set port_capture [get_full_name $clock_pin] 1
    }
  }

  set internal {}
  dict for {name pin} $registers {
    if {[dict exists $port_capture $name] || [dict exists $tile_capture $name]} continue
    lappend internal $pin
  }
  set uncertainty [expr {8 + $::env(HOLD_ROUTE_MARGIN)}]
  set_clock_uncertainty -hold $uncertainty $internal
  utl::info FLW 950 "[llength $internal] registers fed by no port get $uncertainty ps of hold uncertainty until routing, [dict size $port_capture] fed by ports keep 8 ps"
}
