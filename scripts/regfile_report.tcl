# =============================================================================
# regfile_report.tcl : tile register files, area share and slack per port
# =============================================================================

set check regfile
source [file join [file dirname [info script]] read_layout.tcl]

set limit 40.0
set files {u_message_file u_metric_file}
set title(u_message_file) "Message file"
set title(u_metric_file)  "Metric file"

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
set unmeasured 0
foreach name $files {
  if {$cells($name) == 0} {
    puts "FAIL regfile: no cells of $name in $::env(CHECK_DB)"
    incr faults
    incr unmeasured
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
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "FAIL regfile: no parasitics '$spef'"
    exit 1
  }
  set ::clock_tree_built 1
  read_sdc constraints/check_tile/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  read_sdc constraints/check_tile/func.sdc
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/check_tile/setup.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "regfile timing: [file tail $::env(CHECK_DB)], SS Liberty, parasitics $parasitics"

# A port is judged at the pins where its data are captured: the file's own
# flip-flops and the enables of its row clock gates for a write port, and the
# register that takes a read port's word for a read port. Address, select and
# data paths of a port all end there, and nothing else does. The message
# file has two read ports, because the decisions take their messages from the
# branch registers, outside the file.
set ports {
  u_message_file write           "Write"
    {u_message_file/*row_message*/D "row flip-flops" u_message_file/*/ENA "row clock-gate enables"}
  u_message_file forward_read    "Forward branch read"
    {u_forward/message*/D "forward branch register"}
  u_message_file backward_read   "Backward branch read"
    {u_backward/message*/D "backward branch register"}
  u_metric_file  forward_write   "Forward write"
    {u_metric_file/forward_row*/D "forward row flip-flops" u_metric_file/*forward_gate*/ENA "forward row clock-gate enables"}
  u_metric_file  backward_write  "Backward write"
    {u_metric_file/backward_row*/D "backward row flip-flops" u_metric_file/*backward_gate*/ENA "backward row clock-gate enables"}
  u_metric_file  forward_read    "Forward read (stored alpha)"
    {u_extrinsic_b/stored_operand*/D "unit B stored operand"}
  u_metric_file  backward_read   "Backward read (stored beta)"
    {u_extrinsic_a/stored_operand*/D "unit A stored operand"}
}

# Every group of a port must have pins and a timed path, and the port's
# figure is the worst of its groups
set rows {}
foreach {name port label groups} $ports {
  set port_pins 0
  set port_slack ""
  set port_path ""
  set places {}
  set complete 1
  foreach {pattern place} $groups {
    lappend places $place
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "FAIL regfile $name $port: no pins $pattern"
      incr faults
      set complete 0
      continue
    }
    set paths [find_timing_paths -to $pins -path_delay max -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "FAIL regfile $name $port: no timed path to [llength $pins] pins $pattern"
      incr faults
      set complete 0
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end   [get_full_name [get_property $worst endpoint]]
    puts [format "regfile %s %s: worst setup slack %.1f ps over %d pins %s, %s -> %s" \
      $name $port $slack [llength $pins] $pattern $start $end]
    incr port_pins [llength $pins]
    if {$port_slack eq "" || $slack < $port_slack} {
      set port_slack $slack
      set port_path [list $start $end]
    }
  }
  if {$complete} {
    lappend rows [list $title($name) $label [join $places ", "] $port_pins $port_slack {*}$port_path]
  } else {
    incr unmeasured
  }
}

# -----------------------------------------------------------------------------
# Report for the specification
# -----------------------------------------------------------------------------

proc grouped {number {format %d}} {
  set digits [format $format $number]
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

proc simple_table {widths header lines} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule [table_line $widths $header] $rule]
  foreach line $lines {
    lappend text [table_line $widths $line]
  }
  lappend text $rule
  return [join $text "\n"]
}

proc table_line {widths cells} {
  return [string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] "  "]]
}

# Written only when every figure was measured, so that a partial table can
# never be taken for a whole one. A share over the limit is still reported.
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
if {$report ne "" && $unmeasured == 0} {
  set source [file tail $::env(CHECK_DB)]
  if {[info exists ::env(CHECK_RUN)] && $::env(CHECK_RUN) ne ""} {
    set source "$::env(CHECK_RUN)'s [file tail $::env(CHECK_DB)]"
  }
  set wires [expr {$spef ne "" ? "the extracted parasitics of [file tail $spef]" : "parasitics estimated from placement"}]

  set area_lines {}
  set total_cells 0
  set total_area 0.0
  foreach name $files {
    lappend area_lines [list $title($name) [grouped $cells($name)] [format %.1f $area($name)] \
      [format %.1f%% [expr {100.0 * $area($name) / $cell_area}]]]
    incr total_cells $cells($name)
    set total_area [expr {$total_area + $area($name)}]
  }
  lappend area_lines [list Both [grouped $total_cells] [format %.1f $total_area] \
    [format "%.1f%% (%s, limit %.0f%%)" $share $verdict $limit]]

  set output [open $report w]
  puts $output ".. Written by scripts/regfile_report.tcl from $::env(CHECK_DB)"
  puts $output ".. and [expr {$spef ne "" ? $spef : "placement estimates"}]. Not edited by hand."
  puts $output ""
  puts $output [paragraph "The cells of the register files and their share of the tile's cell area\
    ([grouped $cell_area %.1f] um2, taps and fill left out) are listed below, from $source."]
  puts $output ""
  puts $output [simple_table {12 6 8 24} {File Cells "Area um2" "Share of cell area"} $area_lines]
  puts $output ""
  puts $output [paragraph "The worst setup slack of each port is listed below, from $source, in\
    the functional mode at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) on $wires."]
  puts $output ""
  puts $output ".. list-table::"
  puts $output "   :header-rows: 1"
  puts $output ""
  puts $output "   * - File"
  puts $output "     - Port"
  puts $output "     - Captured at"
  puts $output "     - Pins"
  puts $output "     - Slack ps"
  puts $output "     - Worst path from"
  puts $output "     - Worst path to"
  foreach row $rows {
    lassign $row file label places pins slack start end
    puts $output "   * - $file"
    puts $output "     - $label"
    puts $output "     - [string toupper $places 0 0]"
    puts $output "     - [grouped $pins]"
    puts $output "     - [format %+.1f $slack]"
    puts $output "     - ``$start``"
    puts $output "     - ``$end``"
  }
  close $output
  puts "regfile report: $report"
} elseif {$report ne ""} {
  puts "FAIL regfile report: $unmeasured figures not measured, $report not written"
}

exit [expr {$faults == 0 ? 0 : 1}]
