# =============================================================================
# regfile_report.tcl : tile register files, area share and slack per port
# =============================================================================

set check regfile
source [file join [file dirname [info script]] read_layout.tcl]

set limit 40.0
set files {u_message_file u_metric_file}

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

# Taps, fill and decap are left out, as in the cell area of sign-off
set cell_area 0.0
foreach name $files {
  set area($name) 0.0
  set cells($name) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $size}]
  set owner [lindex [split [$inst getName] /] 0]
  if {$owner in $files} {
    set area($owner) [expr {$area($owner) + $size}]
    incr cells($owner)
  }
}

set faults 0
foreach name $files {
  if {$cells($name) == 0} {
    puts "FAIL regfile: no cells of $name in $::env(CHECK_DB)"
    incr faults
  }
  puts [format "regfile %s: %d cells, %.1f um2, %.1f%% of %.1f um2" \
    $name $cells($name) $area($name) [expr {100.0 * $area($name) / $cell_area}] $cell_area]
}
set share [expr {100.0 * ($area(u_message_file) + $area(u_metric_file)) / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s regfile share: %.1f%% of the tile's cell area, limit %.0f%%" $verdict $share $limit]
if {$verdict eq "FAIL"} {
  incr faults
}

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

set libraries [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
if {[llength $libraries] != 15} {
  puts "FAIL regfile: [llength $libraries] slow Liberty files of the 15 expected"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

# After the clock tree, the SDC's port budgets follow the propagated clock
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/check_tile/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
} else {
  read_sdc constraints/check_tile/func.sdc
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/check_tile/setup.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "regfile timing: [file tail $::env(CHECK_DB)], SS Liberty, parasitics $parasitics"

# A port is judged at the pins where its data are captured: the file's own
# flip-flops for a write port, the enables of its row clock gates, and the
# register that takes a read port's word (the recursions' branch registers
# for the message file, the extrinsic units' stored operands for the metric
# file, where unit B reads stored alpha and unit A stored beta). Address,
# select and data paths of a port all end there, and nothing else does.
set ports {
  u_message_file write            u_message_file/*row_message*/D
  u_message_file row_gates        u_message_file/*/ENA
  u_message_file forward_read     u_forward/message*/D
  u_message_file backward_read    u_backward/message*/D
  u_metric_file  forward_write    u_metric_file/forward_row*/D
  u_metric_file  backward_write   u_metric_file/backward_row*/D
  u_metric_file  forward_gates    u_metric_file/*forward_gate*/ENA
  u_metric_file  backward_gates   u_metric_file/*backward_gate*/ENA
  u_metric_file  forward_read     u_extrinsic_b/stored_operand*/D
  u_metric_file  backward_read    u_extrinsic_a/stored_operand*/D
}

foreach {name port pattern} $ports {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "FAIL regfile $name $port: no pins $pattern"
    incr faults
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL regfile $name $port: no timed path to [llength $pins] pins $pattern"
    incr faults
    continue
  }
  set worst [lindex $paths 0]
  puts [format "regfile %s %s: worst setup slack %.1f ps over %d pins, %s -> %s" $name $port \
    [get_property $worst slack] [llength $pins] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

exit [expr {$faults == 0 ? 0 : 1}]
