# =============================================================================
# eco.tcl : hold repair on a routed database by threshold swap
# =============================================================================

# Sourced once the routed database (5_route.odb) is loaded, in the session of
# the density-fill step, which on this platform only copies the database.
# Cells on each path that misses hold are swapped to a slower threshold
# flavour of the same footprint (SLVT to LVT, LVT to RVT), which changes no
# wire, so the database needs no new routing. A swap that would leave a
# setup path through the cell short of zero is undone. The result is written
# as 6_1_fill.odb, which the final report and the GDS then read.
#
# A buffer inserted here would need a new detailed route, and detailed_route
# on a routed database rips up every net: on the routed tile with one new
# buffer its first iteration stood at 177,835 violations halfway through.
#
# ECO_HOLD_MARGIN  hold margin, ps
# ECO_REPORT       report file (default 6_eco.rpt in REPORTS_DIR)

set eco_margin $::env(ECO_HOLD_MARGIN)
set eco_report [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$::env(REPORTS_DIR)/6_eco.rpt"}]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics of the routed wires, one file read for each corner
# -----------------------------------------------------------------------------

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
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

set_propagated_clock [all_clocks]
eco_extract 6_eco
lassign [eco_slacks before] before_line before_hold before_setup

set out [open $eco_report w]
puts $out "Hold ECO on 5_route.odb, margin $eco_margin ps, extraction by OpenRCX"
puts $out $before_line

if {$before_hold >= $eco_margin} {
  puts $out "No hold miss below the margin, database unchanged"
  close $out
  utl::info FLW 942 "ECO: no hold miss below $eco_margin ps, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

puts $out "\nWorst hold paths before the swaps"
puts $out [eco_paths -path_delay min -group_path_count 5]

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

proc eco_slower {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Worst setup slack of every path through the cell's pins, ps
proc eco_setup_through {inst_name} {
  set worst ""
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $inst_name]
  foreach path_end [find_timing_paths -path_delay max -through [get_pins $pattern/*] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

set db [ord::get_db]
set swaps {}
set refused [dict create]
for {set round 1} {$round <= 6} {incr round} {

  # Path ends die with the first swap, so their pins are read out first
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max [expr {$eco_margin - 0.01}]] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend short $pins
  }
  if {$short eq {}} break

  # One swap a path and round, the cell nearest the endpoint first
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
      set old_master [[$inst getMaster] getName]
      set new_master [$db findMaster [eco_slower $old_master]]
      if {$new_master eq "NULL" || $new_master eq ""} {
        dict set refused $inst_name 1
        continue
      }
      $inst swapMaster $new_master
      if {[eco_setup_through $inst_name] < 0} {
        $inst swapMaster [$db findMaster $old_master]
        dict set refused $inst_name 1
        continue
      }
      lappend swaps [list $inst_name $old_master [$new_master getName]]
      incr swapped
      break
    }
  }
  utl::info FLW 943 "ECO: round $round, [llength $short] short endpoints, $swapped swaps"
  if {$swapped == 0} break
}

puts $out "\n[llength $swaps] threshold swaps"
foreach swap $swaps {
  puts $out [format "  %-60s %-28s -> %s" {*}$swap]
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

lassign [eco_slacks after] after_line after_hold after_setup
puts $out "\n$after_line"
puts $out "\nWorst hold paths after the swaps"
puts $out [eco_paths -path_delay min -group_path_count 5]
close $out

if {$after_setup < 0 && $after_setup < $before_setup} {
  utl::error FLW 944 "ECO: setup WNS fell from $before_setup to $after_setup ps"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
