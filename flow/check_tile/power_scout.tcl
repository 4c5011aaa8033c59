# =============================================================================
# power_scout.tcl : check tile power and clock arrival before routing
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
cd $::env(PROJECT_ROOT)

set database   $::env(SCOUT_DB)
set activity   $::env(SCOUT_ACTIVITY)
set parasitics $::env(SCOUT_PARASITICS)
set report     $::env(SCOUT_REPORT)
set name       [file rootname [file tail $database]]
set faults     0

proc fail {text} {
  global faults name
  puts "FAIL power_scout $name: $text"
  incr faults
}

proc stop {} {
  global faults name
  puts "FAIL power_scout $name: $faults checks failed"
  exit 1
}

# Pin name as the activity file writes it
proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc output_of {inst} {
  return [lindex [get_pins -of_objects $inst -filter "direction==output"] 0]
}

# Leaf loads of a driver
proc loads_of {driver} {
  set loads {}
  if {$driver eq ""} {
    return {}
  }
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# The activity file sets names of its own, so it runs inside a procedure
proc source_file {file} {
  source $file
}

# -----------------------------------------------------------------------------
# Libraries, layout and constraints
# -----------------------------------------------------------------------------

if {[catch {source $::env(SCRIPTS_DIR)/read_liberty.tcl} message]} {
  fail "Liberty not read: $message"
  stop
}
foreach corner {typical slow} {
  if {$corner ni [sta::scenes]} {
    fail "no $corner corner among the session's corners [sta::scenes]"
  }
}

if {[file extension $database] eq ".def"} {
  set read_layout {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
      read_lef $lef
    }
    read_def $database
  }
} else {
  set read_layout {read_db $database}
}
if {![file readable $database]} {
  fail "database $database not read: no such file"
  stop
}
if {[catch $read_layout message]} {
  fail "database $database not read: $message"
  stop
}

if {[catch {source $::env(LAYER_PARASITICS_FILE)} message]} {
  fail "layer parasitics not read: $message"
}

# The clock is propagated before the parasitics are estimated, because
# estimate_parasitics gives the nets of an ideal clock no wire at all.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SCOUT_SDC)} message]} {
  fail "constraints $::env(SCOUT_SDC) not read: $message"
  stop
}
if {![llength [all_clocks]]} {
  fail "constraints $::env(SCOUT_SDC) define no clock"
  stop
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

namespace eval ::so {}
if {[catch {source_file $activity} message]} {
  fail "activity $activity not read: $message"
  stop
}
if {![array exists ::so::activity]} {
  fail "activity $activity sets no ::so::activity entries"
  stop
}

# Pins and ports the activity names
set named 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  if {[info exists ::so::activity([activity_key $object])]} {
    incr named
  }
}
if {!$named} {
  fail "activity $activity names no pin or port of the design ([array size ::so::activity] entries)"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# 5_1_grt.odb holds the global route's guides, which grt::have_routes
# loads. route.guide is not read, because read_guides turns off the
# estimate from guides (GRT-0008) and leaves many nets without wire.
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    fail "$database carries no global route for global_routing parasitics"
  }
} else {
  fail "parasitics '$parasitics' are neither placement nor global_routing"
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Register cells and clock pins
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set clock_pins [all_registers -clock_pins]
set sinks [dict create]
foreach pin $clock_pins {
  dict set sinks [get_full_name $pin] 1
}

# Clock sources as the first roots
set buffers   [dict create]
set gates     [dict create]
set roots     [dict create]
set strays    {}
set ports     {}
set queue     {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [get_full_name $source]
    dict set roots $root [activity_key $source]
    lappend ports $root
    lappend queue [list $source $root 0]
  }
}
if {![llength $queue]} {
  fail "the constraints define no clock with a source"
  stop
}

# Walk down from each root
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver root inverted
  foreach load [loads_of $driver] {
    set inst [get_cells -of_objects $load]
    set key  [get_full_name $inst]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set cell [get_property $inst ref_name]
    set lib  [$inst liberty_cell]
    if {$lib eq "NULL"} {
      fail "$key ($cell) on the clock tree has no Liberty cell"
    } elseif {[$lib is_buffer] || [$lib is_inverter]} {
      dict set buffers $key [list $inst $root $inverted]
      lappend queue [list [output_of $inst] $root [expr {$inverted ^ [$lib is_inverter]}]]
    } elseif {[string match ICG* $cell] && [get_property $load lib_pin_name] eq "CLK"} {
      set output [output_of $inst]
      dict set gates $key 1
      dict set roots $key [activity_key $output]
      lappend queue [list $output $key 0]
    } elseif {![dict exists $sinks [get_full_name $load]]} {
      lappend strays [get_full_name $load]
    }
  }
}

if {![dict size $buffers]} {
  fail "no clock buffer below [join $ports {, }] or its [dict size $gates] clock gates: the database has no clock tree"
}

# Every clock buffer toggles with its root. A new tree's buffers are not in
# the activity file, and a cell there of the same name can have sat below
# another gate, so each buffer takes its root's activity, named or not.
set named_buffers 0
set moved_buffers 0
set unnamed [dict create]
dict for {key item} $buffers {
  lassign $item inst root inverted
  set root_key [dict get $roots $root]
  if {![info exists ::so::activity($root_key)]} {
    dict incr unnamed $root
    continue
  }
  set input  [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
  set output [output_of $inst]
  lassign $::so::activity($root_key) density duty
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set input_key [activity_key $input]
  if {[info exists ::so::activity($input_key)]} {
    incr named_buffers
    lassign $::so::activity($input_key) named_density named_duty
    if {abs($named_density - $density) > 1e-3 * $density || abs($named_duty - $duty) > 1e-3} {
      incr moved_buffers
    }
  }
  sta::set_power_pin_activity $input $density $duty
  if {$output ne ""} {
    sta::set_power_pin_activity $output $density [expr {[[$inst liberty_cell] is_inverter] ? 1.0 - $duty : $duty}]
  }
}
dict for {root count} $unnamed {
  fail "no activity entry for [dict get $roots $root], the root of $count clock [expr {$count == 1 ? {buffer} : {buffers}}]"
}

# -----------------------------------------------------------------------------
# Power at TT
# -----------------------------------------------------------------------------

# Count and sum of a key
proc tally {table key power} {
  upvar $table rows
  lassign {0 0.0} count sum
  if {[dict exists $rows $key]} {
    lassign [dict get $rows $key] count sum
  }
  dict set rows $key [list [incr count] [expr {$sum + $power}]]
}

# Sum by part and by root
set scene [sta::find_scene typical]
set parts [dict create]
set branches [dict create]
set total 0.0
set unread 0
foreach inst [sta::network_leaf_instances] {
  set key   [get_full_name $inst]
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -of_objects $inst] {
      if {![$pin is_pwr_gnd]} {
        incr unread
        break
      }
    }
  }
  set power [lindex [sta::instance_power $inst $scene] 3]
  set total [expr {$total + $power}]
  if {[dict exists $buffers $key]} {
    set part buffers
    regsub -all {\[[0-9]+\]} [string map {\\ {}} [lindex [dict get $buffers $key] 1]] {[*]} branch
    tally branches $branch $power
  } elseif {[dict exists $gates $key]} {
    set part gates
  } elseif {[dict exists $registers $key]} {
    set part registers
  } else {
    set part other
  }
  tally parts $part $power
}
if {$unread} {
  fail "$unread cells with signal pins have no Liberty cell, so their power is not read"
}

# -----------------------------------------------------------------------------
# Clock arrival at SS
# -----------------------------------------------------------------------------

# Late arrival of the rising edge in the slow corner
sta::worst_slack_cmd max
set arrivals {}
set unmeasured {}
foreach pin $clock_pins {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    lappend unmeasured [get_full_name $pin]
  } else {
    lappend arrivals $latest
  }
}
if {[llength $unmeasured]} {
  fail "[llength $unmeasured] register clock pins have no late clock arrival at SS, first [lindex $unmeasured 0]"
}
if {![llength $arrivals]} {
  fail "no register clock pin has a clock arrival at SS"
}

if {$faults} {
  stop
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Rows of the power table
proc part_row {label parts part} {
  lassign {0 0.0} count sum
  if {[dict exists $parts $part]} {
    lassign [dict get $parts $part] count sum
  }
  return [list $label [expr {$sum * 1e3}] $count]
}

set rows [list [list total [expr {$total * 1e3}] [llength [sta::network_leaf_instances]]]]
lappend rows [part_row "clock buffers" $parts buffers]
foreach branch [lsort [dict keys $branches]] {
  lappend rows [part_row "  below $branch" $branches $branch]
}
lappend rows [part_row "clock gates" $parts gates] [part_row registers $parts registers] \
  [part_row "other cells" $parts other]
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}]]

set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set lines [list \
  "power_scout $name" \
  "database    $database" \
  "parasitics  $parasitics" \
  "activity    $activity, $named pins and ports named" \
  "buffers     [dict size $buffers] clock buffers on their root's activity, $named_buffers named in the activity, $moved_buffers of them there with another" \
  "" \
  [format "%-${width}s  %8s  %6s" "Power at TT" mW cells]]
foreach row $rows {
  lappend lines [format "%-${width}s  %8.4f  %6d" {*}$row]
}
lappend lines "" \
  [format "%-${width}s  %8s  %6s" "Late clock arrival at SS" ps pins] \
  [format "%-${width}s  %8.1f  %6d" mean $mean [llength $arrivals]] \
  [format "%-${width}s  %8.1f" min [tcl::mathfunc::min {*}$arrivals]] \
  [format "%-${width}s  %8.1f" max [tcl::mathfunc::max {*}$arrivals]]
if {[llength $strays]} {
  lappend lines "" "Clock loads that are no buffer, gate or register clock pin: [llength $strays], first [lindex $strays 0]"
}

# Report file and log
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts [format "PASS power_scout %s: %.4f mW at TT, mean clock arrival %.1f ps at SS" $name [expr {$total * 1e3}] $mean]
