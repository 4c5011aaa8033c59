# =============================================================================
# flat_timing.tcl : one mode and corner of the flat top
# =============================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set develop     [expr {[info exists ::env(FLAT_DEVELOP)] && $::env(FLAT_DEVELOP) eq "1"}]
set label       "flat_timing $mode $corner"
set tile_count  8
set memories    {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}
set path_count  5

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

proc optional {name} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return ""
}

if {$corner eq "slow"} {
  set side  max
  set check setup
} elseif {$corner eq "fast"} {
  set side  min
  set check hold
} else {
  fail "corner '$corner' is neither slow nor fast"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set liberty      [optional FLAT_LIBERTY]
set top_netlist  [optional FLAT_TOP_NETLIST]
set tile_netlist [optional FLAT_TILE_NETLIST]
set top_spef     [optional FLAT_TOP_SPEF]
set tile_spef    [optional FLAT_TILE_SPEF]
set constraints  [concat [optional FLAT_SDC] [optional FLAT_EXTRA_SDC]]

if {$top_spef eq "" && !$develop} {
  fail "no SPEF for the top (FLAT_TOP_SPEF); only a development run may go without"
}
foreach {name files} [list Liberty $liberty "top netlist" $top_netlist "tile netlist" $tile_netlist \
                        "tile SPEF" $tile_spef SDC $constraints] {
  if {![llength $files]} { fail "no $name given" }
}
foreach file [concat $liberty $top_netlist $tile_netlist $top_spef $tile_spef $constraints] {
  if {![file readable $file]} { fail "missing $file" }
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne $mode} {
  fail "SIGNOFF_MODE must be $mode, as in sign-off"
}

puts "$label: top [file tail $top_netlist], tile [file tail $tile_netlist]"
puts "$label: SDC [join $constraints {, }]"
if {$develop} {
  puts "$label: development run, the top's nets carry their pin loads alone"
}

# -----------------------------------------------------------------------------
# Link
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}

# The linker and the SPEF reader only warn of a name they can't find, so any
# message from either fails the run.
proc quietly {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [lsearch -all -inline -not [split [sta::redirect_string_end] \n] ""]
  foreach line [lrange $messages 0 19] {
    puts $line
  }
  if {$code} {
    fail "$step: $result"
  }
  if {[llength $messages]} {
    fail "$step: [llength $messages] messages"
  }
  return $result
}

set linked [quietly link {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes cranefly_fec
}]
if {!$linked} {
  fail "link error"
}

set tiles {}
foreach cell [get_cells * -filter "ref_name == check_tile"] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
set expected {}
for {set index 0} {$index < $tile_count} {incr index} {
  lappend expected u_tile_$index
}
if {$tiles ne $expected} {
  fail "tile instances are '$tiles', not u_tile_0 to u_tile_[expr {$tile_count - 1}]"
}

# A Liberty view of check_tile would hide the paths inside the tiles
if {[get_lib_cells -quiet */check_tile] ne ""} {
  fail "check_tile was read as a Liberty cell"
}

set memory_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_* || ref_name =~ fakeregfile_*"]
set memory_names {}
foreach cell $memory_cells {
  lappend memory_names [get_property $cell ref_name]
}
set memory_names [lsort -unique $memory_names]
foreach name $memory_names {
  if {$name ni $memories} { fail "memory $name has no Liberty on the list" }
}
puts "$label: [llength $memory_cells] memories ([join $memory_names {, }]) have a typical Liberty alone, so their paths' figures are estimates"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

quietly parasitics {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Every driver must have its net in a SPEF. The extractor leaves out a driver
# whose net has no load, such as the clock tree's dummy loads.
proc dangling {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "the annotation report names $name, which is no pin"
  }
  set net [$pin net]
  if {$net eq "NULL"} { return 1 }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr loads }
  }
  $pins finish
  return [expr {$loads == 0}]
}

proc owner {name} {
  set tile [lindex [split $name /] 0]
  if {$tile in $::tiles} { return $tile }
  return ""
}

set section ""
set counted(unannotated) -1
set counted(partial)     -1
set found(unannotated)   {}
set found(partial)       {}
foreach line [split [string trimright $annotation] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set counted($section) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set counted($section) $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend found($section) $driver
    set missing($driver) {}
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    lappend missing($driver) $load
  } else {
    fail "unparsed line in the annotation report: '$line'"
  }
}
foreach section {unannotated partial} {
  if {$counted($section) < 0 || $counted($section) != [llength $found($section)]} {
    fail "annotation report lists [llength $found($section)] $section drivers against a count of $counted($section)"
  }
}

# A development run excuses the top's nets and the tile outputs' loads in the top
set unloaded 0
set untimed  0
set faults   {}
foreach driver $found(unannotated) {
  if {[dangling $driver]} {
    incr unloaded
  } elseif {$develop && [owner $driver] eq ""} {
    incr untimed
  } else {
    lappend faults $driver
  }
}
foreach driver $found(partial) {
  set tile [owner $driver]
  set inside 0
  foreach load $missing($driver) {
    if {$tile ne "" && [owner $load] eq $tile} { incr inside }
  }
  if {$develop && $inside == 0} {
    incr untimed
  } else {
    lappend faults $driver
  }
}
puts [format "%s: annotation %d drivers unannotated and %d partly, %d of them without a load, %d in the top without its SPEF" \
  $label $counted(unannotated) $counted(partial) $unloaded $untimed]
if {[llength $faults]} {
  fail "[llength $faults] drivers without parasitics, the first [lindex $faults 0]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Sign-off times the top with the tiles as macros, whose registers the mean
# clock arrival leaves out, so here too the port budgets count from the
# register nearest the mean over the top's own registers. Over all registers
# the tiles' earlier clocks moved the reference by 36 ps (runs 013 and 014).
# The SDC's at_mean_arrival is therefore read as top_mean_arrival.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    fail "clock $clock has no propagated tree at one corner"
  }
  set own [dict create]
  dict for {pin corners} $pins {
    if {[owner [get_full_name $pin]] eq ""} {
      dict set own $pin [lindex [dict values $corners] 0]
    }
  }
  if {![dict size $own]} {
    fail "clock $clock reaches no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set best ""
  dict for {pin time} $own {
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  set ::clock_arrival::chosen($name,[get_full_name $best]) $best
  puts [format "%s: %s mean arrival %.1f ps over %d registers of the top" \
          $::label $name [sta::time_sta_ui $mean] [dict size $own]]
  return [list -clock $name -reference_pin $best]
}

# at_mean_arrival measures the propagated tree only once the tree is declared
# built, so the ports' budgets start from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach file $constraints {
  set input [open $file]
  set text [read $input]
  close $input
  set rewritten [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival]
  set output [file tempfile copy /tmp/flat_timing.sdc]
  puts -nonewline $output $rewritten
  close $output
  read_sdc $copy
  file delete $copy
}
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen $name,*] {
      puts "$label: $name port budgets from [lindex [split $key ,] 1]"
    }
  }
}

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------

proc slack_ps {end} {
  return [sta::time_sta_ui [$end slack]]
}

proc memory_note {end} {
  set names {}
  foreach pin [[$end path] pins] {
    set cell [[$pin instance] cell]
    if {$cell ne "NULL" && [$cell name] in $::memories} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  if {[llength $names]} {
    return " (estimate, through [join [lsort -unique $names] {, }])"
  }
  return ""
}

# A search frees the path ends of the one before, so the worst slack is taken
# first and every path is written out before the next search.
set worst_slack [worst_slack -$side]
set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  fail "no constrained path"
}
set worst [lindex $worst 0]
set worst_slack [expr {min($worst_slack, [slack_ps $worst])}]

puts "\n$label: worst $check path[memory_note $worst]"
sta::report_path_end $worst

# -----------------------------------------------------------------------------
# Tile boundary
# -----------------------------------------------------------------------------

set tile_cells   [get_cells $tiles]
set tile_inputs  [get_pins -of_objects $tile_cells -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]
if {![llength $tile_inputs] || ![llength $tile_outputs]} {
  fail "no pins on the tile instances"
}

set boundary {}
foreach {direction pins} [list "into the tiles" $tile_inputs "out of the tiles" $tile_outputs] {
  set ends [find_timing_paths -path_delay $side -through $pins \
              -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no timed path $direction"
  }
  puts [format "%s: worst %s %s %.1f ps%s" $label $check $direction [slack_ps [lindex $ends 0]] \
          [memory_note [lindex $ends 0]]]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    sta::redirect_string_begin
    sta::report_path_end $end
    set report [sta::redirect_string_end]
    lappend boundary [list [slack_ps $end] [get_full_name [$end pin]] [memory_note $end] $report]
  }
}

# Paths from one tile to another through the top are found in both directions
set boundary [lsort -unique -index 1 [lsort -real -decreasing -index 0 $boundary]]
set boundary [lrange [lsort -real -index 0 $boundary] 0 [expr {$path_count - 1}]]
set boundary_slack [lindex $boundary 0 0]

set rank 0
foreach entry $boundary {
  lassign $entry slack endpoint note report
  incr rank
  puts [format "\n%s: boundary path %d of %d, %s slack %.1f ps%s" \
    $label $rank [llength $boundary] $check $slack $note]
  puts -nonewline $report
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $error 0] -> count]} {
    fail "unparsed line in the timing check: '[lindex $error 0]'"
  }
  if {$count != [llength [lrange $error 1 end]]} {
    fail "timing check counts $count unconstrained endpoints and lists [llength [lrange $error 1 end]]"
  }
  set unconstrained $count
  foreach name [lrange [lsort [lrange $error 1 end]] 0 19] {
    puts "$label: unconstrained $name"
  }
}
puts "$label: $unconstrained unconstrained endpoints"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set summary [format "flat_timing %s %s: worst %s %.1f ps, boundary %.1f ps" \
  $mode $corner $check $worst_slack $boundary_slack]
if {$develop} {
  append summary " (development, top without SPEF)"
}
puts "\n$summary"

if {$worst_slack < 0 || $boundary_slack < 0} {
  fail "negative $check slack"
}
puts "PASS $label"
exit 0
