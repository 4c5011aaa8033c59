# =============================================================================
# spine_report.tcl : framer wires and repair buffers in the top's spine
# =============================================================================

set check spine_report
set faults 0
foreach {name variable} {database SPINE_DB route_log SPINE_ROUTE_LOG report SPINE_REPORT} {
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}

if {![file isfile $database]} {
  puts "FAIL $check: no database '$database'"
  incr faults
}
if {$report eq ""} {
  puts "FAIL $check: no report file named in SPINE_REPORT"
  incr faults
}

# -----------------------------------------------------------------------------
# Detailed route log
# -----------------------------------------------------------------------------

# The count after the 0th iteration must come before the next iteration
# starts, so that a later iteration's count is never taken for it.
set first_violations ""
set router_seconds   ""
set step_elapsed     ""
set log_wire_length  ""
if {![file isfile $route_log]} {
  puts "FAIL $check: no route log '$route_log'"
  incr faults
} else {
  set iteration ""
  set channel [open $route_log]
  while {[gets $channel line] >= 0} {
    if {[regexp {Start (\S+) .*iteration} $line -> iteration]} continue
    if {$iteration eq "0th" && $first_violations eq ""} {
      regexp {^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.} $line -> first_violations
    }
    regexp {^Took (\d+) seconds: detailed_route} $line -> router_seconds
    regexp {^Total wire length = (\d+) um\.} $line -> log_wire_length
    regexp {^Elapsed time: ([0-9:.]+)\[h:\]min:sec\.} $line -> step_elapsed
  }
  close $channel

  set log_name [file tail $route_log]
  if {$first_violations eq ""} {
    puts "FAIL $check $log_name: no violation count after the 0th optimization iteration"
    incr faults
  }
  if {$router_seconds eq ""} {
    puts "FAIL $check $log_name: no time of detailed_route"
    incr faults
  }
  if {$log_wire_length eq ""} {
    puts "FAIL $check $log_name: no total wire length"
    incr faults
  }

  # The step's time is h:mm:ss, or m:ss.ss under an hour
  set step_seconds ""
  set fields [split $step_elapsed :]
  if {[llength $fields] == 3} {
    lassign $fields hours minutes seconds
    set step_seconds [expr {3600 * [scan $hours %d] + 60 * [scan $minutes %d] + double($seconds)}]
  } elseif {[llength $fields] == 2} {
    lassign $fields minutes seconds
    set step_seconds [expr {60 * [scan $minutes %d] + double($seconds)}]
  }
  if {$step_seconds eq ""} {
    puts "FAIL $check $log_name: no elapsed time of the step"
    incr faults
  }
}

if {$faults > 0} {
  exit 1
}

# -----------------------------------------------------------------------------
# Tile rows and spine
# -----------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]

set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "check_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] == 0} {
  puts "FAIL $check $design: no check tiles"
  exit 1
}

# The north row holds the tiles of the highest lower edge, the south row
# those of the lowest, and every tile must belong to one of the two
set edges [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
set south_low [lindex $edges 0]
set north_low [lindex $edges end]
set south_tiles [lmap tile $tiles {if {[[$tile getBBox] yMin] != $south_low} continue; set tile}]
set north_tiles [lmap tile $tiles {if {[[$tile getBBox] yMin] != $north_low} continue; set tile}]
set south_high [tcl::mathfunc::max {*}[lmap tile $south_tiles {[$tile getBBox] yMax}]]
set north_high [tcl::mathfunc::max {*}[lmap tile $north_tiles {[$tile getBBox] yMax}]]
if {[llength $edges] != 2 || $south_high >= $north_low} {
  puts "FAIL $check $design: [llength $tiles] check tiles form no north and south row around a spine"
  exit 1
}

# Bands across the die, each from its lower edge up to its upper edge
set bands [list south $south_low $south_high spine $south_high $north_low north $north_low $north_high]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# -----------------------------------------------------------------------------
# Framer nets
# -----------------------------------------------------------------------------

# A repeater is a cell with one signal input and one signal output
proc repeater {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT  {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  set is_repeater([$master getName]) [repeater $master]
}

# The trace starts at the fbus ports and at the outputs of the framer's own
# cells, clock nets left out, and goes on through repeaters. Clock-tree
# buffers carry the framer's name too, so repeaters start no trace.
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match fbus_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![string match *framer* [$inst getName]] || $is_repeater([[$inst getMaster] getName])} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend queue $net
    }
  }
}

while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[info exists traced($net)]} continue
  set traced($net) {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || !$is_repeater([[$inst getMaster] getName])} continue
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
        lappend traced($net) $next
        lappend queue $next
      }
    }
  }
}

# A traced net belongs to the bus when it ends, through repeaters alone, at
# an fbus port or at an input of a framer cell. This leaves out the scan
# links from framer flip-flops to other chains and to the scan outputs.
proc bus_net {net} {
  global traced bus
  if {[info exists bus($net)]} {
    return $bus($net)
  }
  set bus($net) 0
  foreach bterm [$net getBTerms] {
    if {[string match fbus_* [$bterm getName]]} {
      set bus($net) 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match *framer* [[$iterm getInst] getName]]} {
      set bus($net) 1
    }
  }
  foreach next $traced($net) {
    if {[bus_net $next]} {
      set bus($net) 1
    }
  }
  return $bus($net)
}

set scan_links 0
foreach net [array names traced] {
  if {[bus_net $net]} {
    set framer($net) 1
  } else {
    incr scan_links
  }
}
set framer_nets [array size framer]
if {$framer_nets == 0} {
  puts "FAIL $check $design: no framer nets"
  exit 1
}

# Nets into the framer's cells that the trace leaves out
set left_out [dict create CLOCK 0 SIGNAL 0]
foreach net [$block getNets] {
  if {[info exists traced($net)] || [$net getSigType] ni {CLOCK SIGNAL}} continue
  foreach iterm [$net getITerms] {
    if {[string match *framer* [[$iterm getInst] getName]] && [$iterm getIoType] ne "OUTPUT"} {
      dict incr left_out [$net getSigType]
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Routed wire length
# -----------------------------------------------------------------------------

# Each segment runs from the previous point of its path to its own point, so
# its centre line is measured without the end extensions. Vias add nothing.
set layers {}
set routed_nets [dict create framer 0 other 0]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set class [expr {[info exists framer($net)] ? "framer" : "other"}]
  dict incr routed_nets $class
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$iterator getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if {![[$path_shape cget -shape] isVia]} {
        set layer [[$path_shape cget -layer] getName]
        if {![info exists length($class,die,$layer)]} {
          lappend layers $layer
          foreach key {framer,die framer,spine framer,rows other,die other,spine other,rows} {
            set length($key,$layer) 0
          }
        }
        incr length($class,die,$layer) [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set low  [expr {min($y, $next_y)}]
        set high [expr {max($y, $next_y)}]
        foreach {band band_low band_high} $bands {
          if {$low == $high} {
            set inside [expr {$low >= $band_low && $low < $band_high ? abs($next_x - $x) : 0}]
          } else {
            set inside [expr {max(0, min($high, $band_high) - max($low, $band_low))}]
          }
          incr length($class,[expr {$band eq "spine" ? "spine" : "rows"}],$layer) $inside
        }
      }
      set x $next_x
      set y $next_y
    }
  }
}
set layers [lsort -dictionary $layers]
if {[dict get $routed_nets framer] == 0} {
  puts "FAIL $check $design: none of the $framer_nets framer nets is routed"
  exit 1
}

# -----------------------------------------------------------------------------
# Repair buffers
# -----------------------------------------------------------------------------

# Synthesis names its cells _N_ or by their RTL path (u_...). Every other
# repeater was inserted by the flow, and its kind is its name up to the
# first digit. A repeater is on the bus when it drives a framer net.
set kinds {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {!$is_repeater($master) || [regexp {^(_|u_)} $name]} continue
  regexp {^[^0-9]*} $name kind
  set kind [string trimright $kind _]
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_spine [expr {[$inst isPlaced] && $centre >= $south_high && $centre < $north_low}]
  set on_framer 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [info exists framer([$iterm getNet])]} {
      set on_framer 1
    }
  }
  foreach {group key} [list kind $kind master $master] {
    if {![info exists buffers($group,$key,spine)]} {
      lappend ${group}s $key
      foreach column {spine spine_framer framer} {
        set buffers($group,$key,$column) 0
      }
    }
    incr buffers($group,$key,spine) $in_spine
    incr buffers($group,$key,spine_framer) [expr {$in_spine && $on_framer}]
    incr buffers($group,$key,framer) $on_framer
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc grouped {number} {
  set digits [format %.0f $number]
  while {[regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines "  $line"
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines "  $line"
  return [join $lines "\n"]
}

# Text left-aligned in the first column, figures right-aligned in the others
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    set cells [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
    foreach width [lrange $widths 1 end] cell [lrange $row 1 end] {
      lappend cells [format %*s $width $cell]
    }
    lappend lines "  [join $cells {  }]"
  }
  set rule "  [string repeat - [string length [lindex $lines 0]]]"
  return [join [linsert $lines 1 [string range $rule 0 end-2]] "\n"]
}

set total [dict create framer,spine 0 framer,rows 0 framer,die 0 other,spine 0 other,rows 0 other,die 0]
set wire_rows {}
foreach layer $layers {
  set row [list $layer]
  foreach key {framer,spine framer,rows framer,die other,spine other,rows other,die} {
    lappend row [grouped [expr {$length($key,$layer) / double($units)}]]
    dict set total $key [expr {[dict get $total $key] + $length($key,$layer)}]
  }
  lappend wire_rows $row
}
lappend wire_rows [concat Total [lmap key {framer,spine framer,rows framer,die other,spine other,rows other,die} {
  grouped [expr {[dict get $total $key] / double($units)}]
}]]
set database_length [expr {([dict get $total framer,die] + [dict get $total other,die]) / double($units)}]

foreach group {kind master} {
  set rows($group) {}
  set sums [dict create spine 0 spine_framer 0 framer 0]
  foreach key [lsort -dictionary [set ${group}s]] {
    lappend rows($group) [list $key {*}[lmap column {spine spine_framer framer} {grouped $buffers($group,$key,$column)}]]
    foreach column {spine spine_framer framer} {
      dict incr sums $column $buffers($group,$key,$column)
    }
  }
  lappend rows($group) [list Total {*}[lmap column {spine spine_framer framer} {grouped [dict get $sums $column]}]]
}

set run [expr {[info exists ::env(SPINE_RUN)] ? $::env(SPINE_RUN) : ""}]
set source [expr {$run ne "" ? "$run, " : ""}]
set text [join [list \
  "Spine report, $design, $source[file tail $database]" \
  "" \
  "  Database       $database" \
  "  Route log      $route_log" \
  "  Spine          y [microns $south_high] to [microns $north_low] um, x [microns [$die xMin]] to [microns [$die xMax]] um" \
  "  Tile rows      y [microns $south_low] to [microns $south_high] um ([llength $south_tiles] tiles) and [microns $north_low] to [microns $north_high] um ([llength $north_tiles] tiles)" \
  "  Framer nets    [grouped $framer_nets] ([grouped [dict get $routed_nets framer]] routed)" \
  "  Other nets     [grouped [dict get $routed_nets other]] routed, clock nets included" \
  "" \
  "Routed wire length, um" \
  "" \
  [table {Layer "Framer spine" "Framer rows" "Framer die" "Other spine" "Other rows" "Other die"} $wire_rows] \
  "" \
  "  All nets in the database [grouped $database_length] um, detailed router's last total [grouped $log_wire_length] um" \
  "" \
  "Repeaters inserted by the flow" \
  "" \
  [table {Kind "In spine" "In spine, framer" "On framer nets"} $rows(kind)] \
  "" \
  [table {Master "In spine" "In spine, framer" "On framer nets"} $rows(master)] \
  "" \
  "Detailed route" \
  "" \
  "  Violations after the 0th iteration  [grouped $first_violations]" \
  "  detailed_route command              [grouped $router_seconds] s" \
  "  Route step, elapsed                 [grouped $step_seconds] s ($step_elapsed)" \
  "" \
  "Rules" \
  "" \
  [paragraph "Framer nets are traced from the fbus ports and from the outputs of the\
    cells named *framer*, clock nets left out, onward through every cell with one\
    signal input and one signal output (a repeater). A traced net is kept when it\
    ends at an fbus port or at an input of a framer cell. Left out are $scan_links\
    scan links from framer flip-flops to other chains or scan outputs, and\
    [dict get $left_out CLOCK] clock nets and [dict get $left_out SIGNAL] other nets\
    that enter framer cells (scan enable, scan input from other chains)."] \
  "" \
  [paragraph "Wire length is the centre line of each routed segment between the\
    points of its path, vias excluded, cut at the band edges. The spine and the\
    tile rows span the die width, and each band holds its lower edge but not its\
    upper one."] \
  "" \
  [paragraph "Repeaters whose names begin with neither _ (synthesis) nor u_ (RTL\
    instances) were inserted by the flow, and their kind is the name up to its\
    first digit. A repeater is in the spine when the centre of the cell is, and\
    on a framer net when it drives one."] \
  ] "\n"]

set output [open $report w]
puts $output $text
close $output

# Line by line, since one long write comes out garbled in the session's log
foreach line [split $text "\n"] {
  puts $line
}
puts ""
puts "PASS $check $design: every figure measured, report $report"
