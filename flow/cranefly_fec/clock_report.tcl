# =============================================================================
# clock_report.tcl : port-register arrivals and clock slew, one corner
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)

set corner     $::env(CORNERS)
set parasitics $::env(CLOCK_REPORT_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {$parasitics eq "global_routing" && ![grt::have_routes]} {
  utl::error FLW 960 "$::env(CLOCK_REPORT_DB) holds no global route"
}
estimate_parasitics -$parasitics

source $::env(PROJECT_ROOT)/flow/cranefly_fec/port_registers.tcl

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "clock report: $corner corner, $parasitics parasitics, [file tail $::env(CLOCK_REPORT_DB)]"
set failures {}

# -----------------------------------------------------------------------------
# Port registers against the mean arrival
# -----------------------------------------------------------------------------

# The mean is that of every register of the clock, as the port budgets
# count it. A limit, where given, holds at this corner.
set registers [port_registers]
set port_limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : ""}]
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 961 "$clock reaches no register through a built tree"
  }
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set count 0
  set over 0
  set latest ""
  set earliest ""
  dict for {pin corners} $pins {
    set register [string range [get_full_name $pin] 0 end-4]
    if {![dict exists $registers $register]} continue
    set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
    incr count
    if {$port_limit ne "" && abs($offset) > $port_limit} {
      incr over
    }
    if {$latest eq "" || $offset > [lindex $latest 0]} {
      set latest [list $offset $register]
    }
    if {$earliest eq "" || $offset < [lindex $earliest 0]} {
      set earliest [list $offset $register]
    }
  }
  if {$count == 0} {
    utl::error FLW 962 "No port register found on $clock"
  }
  set worst [expr {max(abs([lindex $latest 0]), abs([lindex $earliest 0]))}]
  puts $report [format "port_skew  %-4s  %-7s  %6.1f ps  mean %6.1f ps  %4d registers  latest %+6.1f ps %s  earliest %+6.1f ps %s" \
    $clock $corner $worst $mean $count [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
  if {$over} {
    lappend failures "$over port registers of $clock more than $port_limit ps from the mean"
  }
}

# -----------------------------------------------------------------------------
# Clock-pin slew by net
# -----------------------------------------------------------------------------

# The clock pins of registers by the net that reaches them, as sign-off
# reads them. The clock gates, the memories and tiles, and the inputs of the
# tree's own buffers are read apart, for information.
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
      lappend pins [list buffer [$net getName] $iterm]
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins [list gate [$net getName] $iterm]
    } elseif {[$master isBlock]} {
      lappend pins [list macro [$net getName] $iterm]
      continue
    } else {
      lappend pins [list register [$net getName] $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[tree_pins [$output getNet]]
      }
    }
  }
  return $pins
}

proc pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]
set nets [dict create]
set count [dict create register 0 gate 0 macro 0 buffer 0]
set worst [dict create]
foreach clock {clk hclk} {
  foreach entry [tree_pins [[$block findBTerm $clock] getNet]] {
    lassign $entry kind net_name iterm
    set slew [pin_slew $iterm]
    dict incr count $kind
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $label $net_name]
    }
    if {$kind ne "register"} continue
    if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 0]} {
      dict set nets $net_name [list $slew $label]
    }
  }
}
if {[dict get $count register] == 0} {
  utl::error FLW 963 "No register clock pin found on the clock trees"
}
puts $report [format "clock_slew  %-7s  %6.1f ps  %s on %s, %d register clock pins" $corner {*}[dict get $worst register] [dict get $count register]]
set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $nets {list $name {*}$entry}]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry name slew label
  puts $report [format "  net  %-44s  %6.1f ps  %s" $name $slew $label]
}
foreach kind {gate macro buffer} {
  if {![dict exists $worst $kind]} continue
  puts $report [format "%-11s %-7s  %6.1f ps  %s on %s, %d pins" ${kind}_slew $corner {*}[dict get $worst $kind] [dict get $count $kind]]
}
if {$slew_limit ne "" && [lindex [dict get $worst register] 0] > $slew_limit} {
  set over 0
  foreach entry $ranked {
    if {[lindex $entry 1] > $slew_limit} {
      incr over
    }
  }
  lappend failures "register clock-pin slew over $slew_limit ps on $over nets"
}

close $report
puts [read [open $::env(CLOCK_REPORT_FILE)]]
foreach failure $failures {
  puts "FAIL clock report $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
