# =============================================================================
# eco.tcl : timing repair on a routed database by threshold swap
# =============================================================================

# Sourced once the routed database (5_route.odb) is loaded, in the session of
# the density-fill step, which on this platform only copies the database.
# Cells on paths that miss setup take the next faster threshold flavour of
# the same footprint (RVT to LVT to SLVT), then cells on paths short of the
# hold margin the next slower one. No wire changes, so the database needs no
# new routing. A setup swap that leaves a hold path through the cell short of
# the margin is undone, and so is a hold swap that leaves a setup path
# through it negative. The result is written as 6_1_fill.odb, which the final
# report and the GDS then read.
#
# What the swaps cannot mend (a hold path with no slower flavour left, a
# driver with no faster one) can then get buffers and larger cells from the
# resizer, with only the nets that they touch routed again, in a session of
# their own in which every other wire is kept (flow/common/eco_route.tcl).
#
# ECO_HOLD_MARGIN   hold margin, ps
# ECO_SETUP_MARGIN  setup margin, ps (default 0)
# ECO_SDC           constraints read again on the extracted wires (optional)
# ECO_CONSTRAINTS   script sourced after them, for margins by class (optional)
# ECO_REROUTE       1 allows buffers and resizing with an incremental route
# ECO_FILL_CELLS    filler cells for that round (the stage erases FILL_CELLS)
# ECO_REPORT        report file (default 6_eco.rpt in REPORTS_DIR)

set eco_margin $::env(ECO_HOLD_MARGIN)
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_report [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$::env(REPORTS_DIR)/6_eco.rpt"}]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics of the routed wires, one file read for each corner
# -----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the wires it reads, so
# the extraction runs in a session of its own on the routed database. The
# swaps change no wire, so its SPEF serves the whole round.
proc eco_extract {name database} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slacks {label} {
  set hold      [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup     [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set line [format "%-7s hold WNS %8.1f ps TNS %9.1f ps, setup WNS %8.1f ps TNS %9.1f ps" \
    $label $hold $hold_tns $setup $setup_tns]
  utl::info FLW 941 $line
  return [list $line $hold $setup]
}

proc eco_paths {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# Pins over their slew limit at any corner
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set_propagated_clock [all_clocks]
eco_extract 6_eco $::env(RESULTS_DIR)/5_route.odb

# The stage's SDC holds the port budgets as the tree's placement estimate
# gave them. Read again on the extracted clocks, they count from the mean
# arrival as sign-off's do.
if {[info exists ::env(ECO_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(ECO_CONSTRAINTS)]} {
  source $::env(ECO_CONSTRAINTS)
}
lassign [eco_slacks before] before_line before_hold before_setup

set out [open $eco_report w]
puts $out "Threshold-swap ECO on 5_route.odb, hold margin $eco_margin ps, setup margin $eco_setup_margin ps, extraction by OpenRCX"
puts $out $before_line

if {$before_hold >= $eco_margin && $before_setup >= $eco_setup_margin && [eco_slew_pins] eq {}} {
  puts $out "No setup, slew or hold miss, database unchanged"
  close $out
  utl::info FLW 942 "ECO: nothing to repair, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

puts $out "\nWorst setup paths before the swaps"
puts $out [eco_paths -path_delay max -group_path_count 3]
puts $out "\nWorst hold paths before the swaps"
puts $out [eco_paths -path_delay min -group_path_count 5]

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

proc eco_flavour {master_name step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Worst slack of the paths through the cell's pins, ps
proc eco_slack_through {inst_name delay} {
  set worst 1e9
  set pins [get_pins -of_objects [sta::find_instance $inst_name]]
  foreach path_end [find_timing_paths -path_delay $delay -through $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Pin names of the worst path to each endpoint below the slack, read out
# before the first swap, which ends the life of every path object
proc eco_short_paths {delay slack} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $slack] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths $pins
  }
  return $paths
}

# Swaps the cell one flavour along; undone unless the opposite check holds
proc eco_try_swap {inst step check_delay check_slack} {
  set db [ord::get_db]
  set old_master [[$inst getMaster] getName]
  set new_master [$db findMaster [eco_flavour $old_master $step]]
  if {$new_master eq "NULL"} {
    return ""
  }
  $inst swapMaster $new_master
  if {[eco_slack_through [$inst getName] $check_delay] < $check_slack} {
    $inst swapMaster [$db findMaster $old_master]
    return ""
  }
  return [list [$inst getName] $old_master [$new_master getName]]
}

set swaps {}

# Setup: every cell of each path short of the margin but the capturing
# flip-flop, one flavour faster a round
for {set round 1} {$round <= 3} {incr round} {
  set short [eco_short_paths max [expr {$eco_setup_margin - 0.01}]]
  if {$short eq {}} break
  set swapped 0
  set tried [dict create]
  foreach pins $short {
    foreach pin_name [lrange $pins 0 end-1] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] 1
      set swap [eco_try_swap $inst 1 min $eco_margin]
      if {$swap ne ""} {
        lappend swaps $swap
        incr swapped
      }
    }
  }
  utl::info FLW 943 "ECO setup: round $round, [llength $short] endpoints below $eco_setup_margin ps, $swapped swaps"
  if {$swapped == 0} break
}

# Slew: the driver of each pin over its limit, one flavour faster a round.
# Clock drivers are left alone, since their latency sets every path's skew.
set slew_before [llength [eco_slew_pins]]
for {set round 1} {$round <= 2} {incr round} {
  set over [eco_slew_pins]
  set swapped 0
  foreach pin_name $over {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set swap [eco_try_swap [$driver getInst] 1 min $eco_margin]
      if {$swap ne ""} {
        lappend swaps $swap
        incr swapped
      }
    }
  }
  utl::info FLW 946 "ECO slew: round $round, [llength $over] pins over the limit, $swapped swaps"
  if {$swapped == 0} break
}

# Hold: one cell of each short path a round, the one nearest the endpoint,
# never the capturing flip-flop
set refused [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set short [eco_short_paths min [expr {$eco_margin - 0.01}]]
  if {$short eq {}} break
  set swapped 0
  foreach pins $short {
    set end_iterm [$block findITerm [lindex $pins end]]
    set end_inst [expr {$end_iterm eq "NULL" ? "" : [[$end_iterm getInst] getName]}]
    foreach pin_name [lreverse $pins] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {$inst_name eq $end_inst || [dict exists $refused $inst_name]} continue
      set swap [eco_try_swap $inst -1 max 0]
      if {$swap eq ""} {
        dict set refused $inst_name 1
        continue
      }
      lappend swaps $swap
      incr swapped
      break
    }
  }
  utl::info FLW 944 "ECO hold: round $round, [llength $short] endpoints below $eco_margin ps, $swapped swaps"
  if {$swapped == 0} break
}

puts $out "\n[llength $swaps] threshold swaps"
foreach swap $swaps {
  puts $out [format "  %-60s %-28s -> %s" {*}$swap]
}

# -----------------------------------------------------------------------------
# Buffers and sizes, with an incremental route
# -----------------------------------------------------------------------------

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
set rerouted 0
lassign [eco_slacks swapped] swapped_line swapped_hold swapped_setup
set slew_left [llength [eco_slew_pins]]
if {$reroute && ($swapped_hold < $eco_margin || $slew_left > 0)} {
  puts $out "\nResizer round on what the swaps left: $swapped_line, $slew_left pins over their slew limit"
  # The resizer works on the extracted wires, and global routing then runs
  # afresh for the guides of the nets that it changed
  remove_fillers
  set before [eco_cells]
  repair_design -verbose
  repair_timing -hold -hold_margin $eco_margin

  # Only new and resized cells move while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell is routed again
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts $out "$changed cells new, resized or moved; [dict size $touched] nets routed again"
  utl::info FLW 947 "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"

  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  source $::env(FASTROUTE_TCL)
  global_route
  pin_access
  write_db $::env(RESULTS_DIR)/6_eco_grt.odb

  # The route runs in a session of its own (flow/common/eco_route.tcl), and
  # its database is extracted in another, as the first was
  source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
  eco_route $::env(RESULTS_DIR)/6_eco_grt.odb [dict values $touched] $::env(RESULTS_DIR)/6_eco_route.odb
  eco_extract 6_eco_route $::env(RESULTS_DIR)/6_eco_route.odb
  set rerouted 1
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

lassign [eco_slacks after] after_line after_hold after_setup
puts $out "\n$after_line"
puts $out "Pins over their slew limit: $slew_before before the slew swaps, [llength [eco_slew_pins]] after the round"
puts $out "\nWorst setup paths after the swaps"
puts $out [eco_paths -path_delay max -group_path_count 3]
puts $out "\nWorst hold paths after the swaps"
puts $out [eco_paths -path_delay min -group_path_count 5]
close $out

if {$after_setup < min(0, $before_setup) || $after_hold < min($eco_margin, $before_hold)} {
  utl::error FLW 945 "ECO: worse than before (setup $before_setup to $after_setup ps, hold $before_hold to $after_hold ps)"
}

# After a route the session's own database lacks the new wires, so the
# route session's database is the result
if {$rerouted} {
  file copy -force $::env(RESULTS_DIR)/6_eco_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
