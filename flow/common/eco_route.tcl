# =============================================================================
# eco_route.tcl : detailed route of named nets on a routed database
# =============================================================================

# Sourced, this file defines eco_route, which routes the named nets of a
# database in a session of its own and leaves every other wire as it was.
# Run as that session (ECO_ROUTE_INPUT set), it does the routing.
#
# The detailed router reads every routed net as its own and, in its first
# pass, rips up and routes again every net of every worker: on the top level
# that took 20 minutes a pass at 20 GB and moved wires far from the edit.
# Special nets it leaves alone, with their special wiring as fixed shapes.
# So each other net is made special for the session: its wire is detached
# and kept, and where it runs near the edit a copy of its shapes stands in as
# special wiring. After the route the copies go, the wires are attached again
# and the nets are ordinary nets once more. Access points come from the
# database, so the caller runs pin_access on it first, with every net still
# ordinary (pin_access on special nets stops with a segmentation fault).

set ::eco_route_file [file normalize [info script]]

# A new cell can land under a kept wire that blocks its pin. The session
# then names the kept nets beside the violations that it could not clear,
# and the route is tried again from the same database with those nets
# routed too, at most three times.
proc eco_route {input nets output} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set list_file [file rootname $output].nets
  set more_file [file rootname $output].more
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set file [open $list_file w]
    puts $file [join $names "\n"]
    close $file
    file delete $more_file

    set ::env(ECO_ROUTE_INPUT)  $input
    set ::env(ECO_ROUTE_NETS)   $list_file
    set ::env(ECO_ROUTE_OUTPUT) $output
    set status [catch {
      exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::eco_route_file >@ stdout 2>@ stderr
    } message]
    unset ::env(ECO_ROUTE_INPUT) ::env(ECO_ROUTE_NETS) ::env(ECO_ROUTE_OUTPUT)
    if {!$status} {
      return
    }
    if {![file exists $more_file]} {
      error "ECO route session failed: $message"
    }
    set file [open $more_file r]
    set more [split [string trim [read $file]] "\n"]
    close $file
    utl::info FLW 968 "ECO route: attempt $attempt left violations beside [llength $more] kept nets, routed again with the others: [join $more {, }]"
    lappend names {*}$more
  }
  error "ECO route: violations left after three attempts"
}

if {![info exists ::env(ECO_ROUTE_INPUT)]} {
  return
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

read_db $::env(ECO_ROUTE_INPUT)
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets within this distance of an edited net's guides or pins keep their
# shapes as obstacles; a worker reaches at most a few gcells past its guides.
set margin [expr {round(20.0 * $dbu)}]

set targets {}
set file [open $::env(ECO_ROUTE_NETS) r]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "ECO route: net $name is not in the database"
  }
  lappend targets $net
}
close $file

# Boxes of the edited nets, from guides and pins
set boxes {}
set names [dict create]
foreach net $targets {
  dict set names [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 961 "ECO route: net [$net getName] has no route guides"
  }
  set rects {}
  foreach guide [$net getGuides] {
    lappend rects [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend rects [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend rects [$bpin getBBox]
    }
  }
  set xs {}
  set ys {}
  foreach rect $rects {
    lappend xs [$rect xMin] [$rect xMax]
    lappend ys [$rect yMin] [$rect yMax]
  }
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                      [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                      [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# -----------------------------------------------------------------------------
# Other nets made special
# -----------------------------------------------------------------------------

# Segments and vias of a wire's paths, as plain lists, since the iterator
# hands out one shape object that its next step overwrites
proc eco_path_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path  [odb::dbWirePath]
  set point [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $point]} {
      set shape [$point cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] {*}$box]
      } else {
        lappend shapes [list rect [$shape getTechLayer] {*}$box]
      }
    }
  }
  return $shapes
}

# The router's patches, which the path iterator skips. A patch is stored as
# four offsets from the point before it (opcode 14 and three operands).
proc eco_patch_shapes {wire} {
  set shapes {}
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  if {$offsets ne {}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patch 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign [lindex $offsets $patch] dx1 dy1 dx2 dy2
        incr patch
        lappend shapes [list rect [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                  [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
    if {$patch != [llength $offsets]} {
      utl::error FLW 962 "ECO route: [[$wire getNet] getName] has [llength $offsets] patches, $patch decoded"
    }
  }
  return $shapes
}

proc eco_near {shapes boxes} {
  foreach shape $shapes {
    lassign [lrange $shape end-3 end] x_min y_min x_max y_max
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x_max >= $x1 && $x_min <= $x2 && $y_max >= $y1 && $y_min <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Special wiring that copies a wire
proc eco_shadow {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  return $swire
}

set kept       {}
set kept_names [dict create]
set shadows    {}
foreach net [$block getNets] {
  if {[dict exists $names [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [eco_path_shapes $wire]
  if {[eco_near $shapes $boxes]} {
    lappend shadows [eco_shadow $net [concat $shapes [eco_patch_shapes $wire]]]
  }
  $wire detach
  lappend kept $net $wire
  dict set kept_names [$net getName] 1
  $net setSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
utl::info FLW 963 "ECO route: [llength $targets] nets to route, [llength $shadows] nets kept as obstacles, [expr {[llength $kept] / 2 - [llength $shadows]}] far away"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# A pass that cannot clear a violation in the first 16 will not later on
set start [clock seconds]
set drc_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTE_OUTPUT)]]_drc.rpt
detailed_route -no_pin_access -verbose 1 -droute_end_iter 16 -output_drc $drc_report
set violations [drt::detailed_route_num_drvs]
utl::info FLW 964 "ECO route: detailed_route took [expr {[clock seconds] - $start}] s, $violations violations"

foreach swire $shadows {
  odb::dbSWire_destroy $swire
}
foreach {net wire} $kept {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  $net clearSpecial
}

# Kept nets that take part in a violation, for the next attempt
if {$violations > 0} {
  set beside [dict create]
  set file [open $drc_report r]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $kept_names $name]} {
        dict set beside $name 1
      }
    }
  }
  close $file
  if {[dict size $beside] > 0} {
    set file [open [file rootname $::env(ECO_ROUTE_OUTPUT)].more w]
    puts $file [join [dict keys $beside] "\n"]
    close $file
  }
  utl::error FLW 965 "ECO route: $violations routing violations left, beside [dict size $beside] kept nets"
}
foreach net $targets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 966 "ECO route: [$net getName] has no wire"
  }
}
set antenna [check_antennas -report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTE_OUTPUT)]]_antenna.log]
if {$antenna > 0} {
  utl::error FLW 967 "ECO route: $antenna nets break the antenna rule"
}

write_db $::env(ECO_ROUTE_OUTPUT)
