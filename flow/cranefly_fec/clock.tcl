# =============================================================================
# clock.tcl : memories onto the register tree, then repair
# =============================================================================

# -----------------------------------------------------------------------------
# Memory clock pins
# -----------------------------------------------------------------------------

# Each memory pin is placed beside the leaf net, among those that the pin's
# own clock net feeds through buffers alone, whose driver lies nearest to
# the pin. Gated branches are never taken, and neither are the leaves of the
# macro tree, whose tiles count as sequential.
proc tree_leaves {net} {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock buffer of the tree's own kind for one sink, placed at the given
# point or else just outside the sink's instance on the side of the pin, and
# legalized later
proc sink_buffer {name feed iterm {point {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  if {$point ne {}} {
    lassign $point x y
  } else {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set width [[$buffer getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $width - 500}]
    } else {
      set x [expr {[$box xMax] + 500}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Branch buffers off their sinks
# -----------------------------------------------------------------------------

# The builder places each branch buffer of its H-tree on the tree's grid,
# not among the buffers that it drives. At the east end of the spine one
# branch buffer stood 95 um west of its 13 leaf buffers, whose wire of up to
# 124 um made them the latest leaves of the die, and routed around the buffers
# that the rule for late leaves below then added, it broke the slew limit at
# two leaves (run 015). A branch buffer that drives four buffers or more,
# and nothing else, and lies more than 40 um from their centroid is moved to
# it, so that its one input wire is long and its many outputs are short. The
# two-way branches above them are left where the builder balanced them.
set branch_limit [ord::microns_to_dbu 40]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set buffers_only 1
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    if {![regexp {^BUF} [[[$sink getInst] getMaster] getName]]} {
      set buffers_only 0
      break
    }
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {!$buffers_only} continue
  set centroid_x [expr {$sum_x / [llength $sinks]}]
  set centroid_y [expr {$sum_y / [llength $sinks]}]
  set branch [$driver getInst]
  lassign [$branch getLocation] x y
  set offset [expr {abs($centroid_x - $x) + abs($centroid_y - $y)}]
  if {$offset <= $branch_limit} continue
  $branch setLocation $centroid_x $centroid_y
  $branch setPlacementStatus PLACED
  utl::info FLW 939 "[$branch getName] moves [ord::dbu_to_microns $offset] um to the centroid of the [llength $sinks] buffers on [$net getName]"
}

set memory 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  set leaves [tree_leaves [$block findNet $net_name]]
  if {$leaves eq {}} {
    utl::error FLW 931 "Clock net $net_name has no register leaves"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # A memory's clock pin is 25 fF, as much as 50 registers, and three of
  # them on one leaf slowed its registers by 100 ps. Each memory therefore
  # gets a buffer of its own, fed from the net above that leaf, so that it
  # is clocked at the leaves' level and loads no leaf.
  set feed $best
  set driver [driver_iterm $best]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  sink_buffer clkbuf_memory_$memory $feed $iterm
  incr memory
  utl::info FLW 932 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets its own buffer on [$feed getName], beside leaf [$best getName]"
}

# -----------------------------------------------------------------------------
# Clock pins far from their driver
# -----------------------------------------------------------------------------

# The tree builder hangs a lone register, far from any cluster, on a branch
# net (the framer's valid flop was 125 um from its driver, 133 ps of slew at
# TT), and its delay buffers can serve clock gates at both ends of the spine.
# A clock gate further than 60 um from its driver gets a buffer halfway on
# the same net, which halves the wire that either end drives and keeps its
# level. Registers that far away are hung again after the constraints are
# read, below.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set follow 0
    if {[$master isBlock]} {
      continue
    } elseif {[string match ICG* [$master getName]]} {
      lappend sinks [list $net $iterm]
      set follow 1
    } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      set follow 1
    } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [list $net $iterm]
    }
    if {!$follow} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Nets below a clock gate, down to the registers
proc gated_nets {net {below 0}} {
  set nets [expr {$below ? [list [$net getName]] : {}}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|ICG)} $name]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[gated_nets [$output getNet] [expr {$below || [string match ICG* $name]}]]
      }
    }
  }
  return $nets
}

set gated [dict create]
foreach clock_port {clk hclk} {
  foreach name [gated_nets [[$block findBTerm $clock_port] getNet]] {
    dict set gated $name 1
  }
}

# -----------------------------------------------------------------------------
# Gated leaves by position
# -----------------------------------------------------------------------------

# The builder splits a clock gate's registers into leaves by count and puts
# each leaf's buffer on its H-tree's grid, not among the registers. The
# schedule's entry register feeds the LLR address at the west end of the
# centre and the rotation and half flag at the east end, so its 25 registers
# stand in three places up to 67 um apart, and one leaf's buffer stood 16 um
# west of the 26 um column of registers that it fed: 61.1 ps of clock slew
# at TT on the routed top against 60 ps (run 027). The registers of a gated
# leaf with one of them more than 30 um from the leaf's buffer are therefore
# grouped by position, none more than 15 um from its group's centroid. The
# leaf's buffer moves to the centroid of the largest group, and each other
# group gets a buffer of its own at its centroid, fed from the leaf, so that
# it stays behind the gate. A leaf whose buffer and registers span more
# than 50 um (half-perimeter) is grouped too: the entry leaf of 61.1 ps had
# no register beyond 30 um, but spanned 58 um with its buffer at one end,
# and read 74.2 ps at TT on the global route when left (run 029). Fed from
# the net above the leaf instead, the
# feeder's read-address group hung at the end of a 60 um wire that the
# global route read far slower than the placement, and a scan hop into it
# missed hold by 83 ps, which repair could not mend (scout of run 029).
proc centroid {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc reach {members} {
  lassign [centroid $members] x y
  set far 0
  foreach member $members {
    set far [expr {max($far, abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y))}]
  }
  return $far
}

# Groups are merged closest first while every member stays within reach
proc position_groups {members limit} {
  set groups [lmap member $members {list $member}]
  while {[llength $groups] > 1} {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set far [reach [concat [lindex $groups $i] [lindex $groups $j]]]
        if {$far <= $limit && ($best eq "" || $far < [lindex $best 0])} {
          set best [list $far $i $j]
        }
      }
    }
    if {$best eq ""} break
    lassign $best far i j
    set merged [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
}

set group_limit [ord::microns_to_dbu 15]
set group_buffers 0
set moved_leaves 0
foreach net_name [dict keys $gated] {
  set net [$block findNet $net_name]
  set driver [driver_iterm $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set members {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      incr branches
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $y]
  }
  if {$members eq {} || $branches} continue
  lassign [driver_location $net] driver_x driver_y
  set far 0
  set xs [list $driver_x]
  set ys [list $driver_y]
  foreach member $members {
    if {abs([lindex $member 1] - $driver_x) + abs([lindex $member 2] - $driver_y) > [ord::microns_to_dbu 30]} {
      set far 1
    }
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {!$far && $span <= [ord::microns_to_dbu 50]} continue

  set groups [position_groups $members $group_limit]
  set leaf_buffer [$driver getInst]
  lassign [centroid [lindex $groups 0]] x y
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > $group_limit / 3} {
    $leaf_buffer setLocation $x $y
    $leaf_buffer setPlacementStatus PLACED
    incr moved_leaves
  }
  foreach group [lrange $groups 1 end] {
    set buffer [sink_buffer clkbuf_group_$group_buffers $net [lindex $group 0 0] [centroid $group]]
    set group_net [[$buffer findITerm Y] getNet]
    foreach member [lrange $group 1 end] {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $group_net
    }
    dict set gated [$group_net getName] 1
    incr group_buffers
  }
  if {[llength $groups] > 1} {
    utl::info FLW 954 "Gated leaf $net_name splits into [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] registers"
  }
}
utl::info FLW 957 "Gated leaves: $moved_leaves buffers moved to their registers, $group_buffers buffers added for groups beyond reach"
global_connect

set stray_limit [ord::microns_to_dbu 60]
set stray 0
set stray_registers {}
foreach clock_port {clk hclk} {
  foreach sink [clock_sinks [[$block findBTerm $clock_port] getNet]] {
    lassign $sink net iterm
    lassign [driver_location $net] driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $stray_limit} continue
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      # Hung on the ungated tree below, a gated register would lose its gate
      if {[dict exists $gated [$net getName]]} {
        utl::warn FLW 953 "[[$iterm getInst] getName] is [ord::dbu_to_microns $distance] um from the driver of its gated leaf [$net getName]"
      } else {
        lappend stray_registers [list $clock_port $iterm $distance]
      }
      continue
    }
    set halfway [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
    sink_buffer clkbuf_stray_$stray $net $iterm $halfway
    incr stray
    utl::info FLW 933 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets its own buffer halfway to the driver of [$net getName], [ord::dbu_to_microns $distance] um away"
  }
}

set cluster_limit [ord::microns_to_dbu 30]
global_connect

# -----------------------------------------------------------------------------
# Repair on the built tree
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
# ORFS sources this file inside a procedure, hence the global names.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Registers far from their driver
# -----------------------------------------------------------------------------

# Such a register is hung again on the nearest net of its clock's ungated
# tree, through as many buffers beside it as bring its arrival at the slow
# corner to within 15 ps of the mean of the clock's registers. One buffer
# halfway on the old net made the framer's valid flop 67 ps later than the
# other port registers (run 012), and one buffer on the net above the
# nearest leaf made it 120 ps later, on a long wire of that net.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc slow_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

foreach entry $stray_registers {
  lassign $entry clock_port iterm distance
  set port_net [[$block findBTerm $clock_port] getNet]

  set total 0.0
  set count 0
  foreach sink [clock_sinks $port_net] {
    set register [lindex $sink 1]
    if {[string match ICG* [[[$register getInst] getMaster] getName]]} continue
    set total [expr {$total + [slow_arrival $register]}]
    incr count
  }
  set mean [expr {$total / $count}]

  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets $port_net] {
    if {$net eq [$iterm getNet]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $driver_distance < $best_distance} {
      set best $net
      set best_distance $driver_distance
    }
  }

  set feed $best
  set stages 0
  while {$stages < 8} {
    set buffer [sink_buffer clkbuf_stray_${stray}_$stages $feed $iterm]
    set feed [[$buffer findITerm Y] getNet]
    incr stages
    estimate_parasitics -placement
    set arrival [slow_arrival $iterm]
    if {$arrival >= $mean - 15} break
  }
  incr stray
  utl::info FLW 935 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName], [ord::dbu_to_microns $distance] um from its driver, hangs on [$best getName] through $stages buffers, [format %.1f $arrival] ps against a mean of [format %.1f $mean] ps"
}
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# The chains are cut again by clock leaf before the port registers are
# balanced below, since the first and last flip-flop of each chain are port
# registers too. Cut after that pass, in run 027, they ended on the feeder's
# read-select flip-flops and on a syndrome-check register that no pass had
# looked at, 70 and 59 ps after the mean at SS on the routed top.
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
source $::env(PROJECT_ROOT)/flow/cranefly_fec/scan_ends.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port registers on late leaves
# -----------------------------------------------------------------------------

# Port registers must stand within 50 ps of the clock's mean arrival. The
# builder fed the leaf of the framer's second-stage valid and three of the
# output streamer's beat registers from a branch buffer 118 um away, 61 ps
# late at SS on the routed top (run 014b), and that leaf was 110 ps late on
# this estimate. A leaf with a port register more than 30 ps late at the
# slow corner is therefore fed from the nearest tree net early enough to
# make up the difference, through buffers beside the leaf's own if that
# makes it early. The arrivals are those of the constraints' mean, midway
# between early and late.
source $::env(PROJECT_ROOT)/flow/cranefly_fec/port_registers.tcl

# Latency of each register's clock pin at the slow corner, and their mean, in ps
proc slow_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return [list $latencies [sta::time_sta_ui [dict get $means slow]]]
}

# Offset of one register from the mean at the slow corner, the largest
# offset of any port register at either corner, and the sum of the port
# registers' offsets beyond 30 ps at both corners, in ps
proc port_offsets {register ports} {
  lassign [::clock_arrival::measure clk] name pins means
  set offset 0.0
  set spread 0.0
  set excess 0.0
  dict for {pin corners} $pins {
    set name [string range [get_full_name $pin] 0 end-4]
    if {![dict exists $ports $name]} continue
    dict for {corner time} $corners {
      set late [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
      set spread [expr {max($spread, abs($late))}]
      set excess [expr {$excess + max(0.0, abs($late) - 30.0)}]
      if {$name eq $register && $corner eq "slow"} {
        set offset $late
      }
    }
  }
  return [list $offset $spread $excess]
}

set port_limit 30
lassign [slow_latencies clk] latencies mean
set late_leaves [dict create]
set ports [port_registers]
dict for {register cell} $ports {
  if {![dict exists $latencies $register/CLK]} continue
  set late [expr {[dict get $latencies $register/CLK] - $mean}]
  if {$late <= $port_limit} continue
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  set leaf [$iterm getNet]
  set driver [driver_iterm $leaf]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 936 "$register is [format %.1f $late] ps late on [$leaf getName], which no buffer drives"
    continue
  }
  # A gated leaf fed from the ungated tree would lose its gate
  if {[dict exists $gated [$leaf getName]]} {
    utl::warn FLW 956 "$register is [format %.1f $late] ps late on gated leaf [$leaf getName], which stays"
    continue
  }
  if {![dict exists $late_leaves [$leaf getName]] || [dict get $late_leaves [$leaf getName] late] < $late} {
    dict set late_leaves [$leaf getName] [dict create late $late register $register]
  }
}

proc leads_to_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "check_tile" || [string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [leads_to_gate [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

set port_net [[$block findBTerm clk] getNet]
set moved 0
dict for {leaf_name entry} $late_leaves {
  set register [dict get $entry register]
  set late [dict get $entry late]
  set leaf_buffer [[driver_iterm [$block findNet $leaf_name]] getInst]
  set input [$leaf_buffer findITerm A]
  set old_feed [$input getNet]
  set need [expr {[get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise] - $late}]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y

  # Among the early nets, the latest within 30 um first, then the nearest:
  # the nearest alone fed the LLR writer's ready leaf from the H-tree's first
  # level, which eight buffers left 150 ps early (run 024). Nets that lead
  # to a clock gate or a tile are left out, since the leaf's load would
  # delay those against the registers.
  set near {}
  set far {}
  foreach net [tree_nets $port_net] {
    if {$net eq $old_feed || [$net getName] eq $leaf_name} continue
    if {[string match clkbuf_* [$net getName]]} continue
    if {[leads_to_gate $net]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set feeds_block 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} { set feeds_block 1 }
    }
    if {$feeds_block} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y)}]
    if {$arrival > $need} continue
    if {$distance <= $cluster_limit} {
      lappend near [list $net $arrival $distance]
    } else {
      lappend far [list $net $arrival $distance]
    }
  }
  set candidates [concat [lsort -real -decreasing -index 1 $near] [lsort -integer -index 2 $far]]
  if {$candidates eq {}} {
    utl::warn FLW 937 "No tree net is early enough to feed $leaf_name, [format %.1f $late] ps late at $register"
    continue
  }

  # The first three candidates are tried in turn, each with as many buffers
  # beside the leaf as bring it within 15 ps before the mean. A move is kept
  # only if it brings the register nearer the mean and lowers the sum of
  # the port registers' offsets beyond 30 ps at SS and FF, and among those
  # the one with the least sum wins. Taking the first candidate alone left
  # the output streamer's upper-half leaf 37.9 ps late on a 64 um wire,
  # judging a move by its own register alone fed a leaf from a first-level
  # net that delayed the leaves below it and left 16 other port registers
  # more than 40 ps late, and refusing any move that left one port register
  # further from the mean kept two leaves 46 and 48 ps late for 2 ps on
  # another late leaf (scouts of run 029).
  lassign [port_offsets $register $ports] now base_spread base_excess
  set best ""
  foreach candidate [lrange $candidates 0 2] {
    lassign $candidate net arrival distance
    $input disconnect
    $input connect $net
    set feed $net
    set stages 0
    set added {}
    while 1 {
      estimate_parasitics -placement
      lassign [port_offsets $register $ports] now spread excess
      if {$now >= -15 || $stages == 8} break
      set buffer [sink_buffer clkbuf_port_${moved}_$stages $feed $input]
      lappend added $buffer
      set feed [[$buffer findITerm Y] getNet]
      incr stages
    }
    $input disconnect
    $input connect $old_feed
    foreach buffer $added {
      set buffer_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
    if {abs($now) >= $late || $excess >= $base_excess} continue
    if {$best eq "" || $excess < [lindex $best 5]} {
      set best [list $net $now $stages $distance $spread $excess]
    }
  }
  estimate_parasitics -placement
  if {$best eq ""} {
    utl::warn FLW 955 "$leaf_name, [format %.1f $late] ps late at $register, stays on its feed, since no move brings it nearer the mean and lowers the port registers' offsets beyond 30 ps"
    continue
  }
  lassign $best net now stages distance spread excess
  $input disconnect
  $input connect $net
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [sink_buffer clkbuf_port_${moved}_$stage $feed $input]
    set feed [[$buffer findITerm Y] getNet]
  }
  estimate_parasitics -placement
  incr moved
  utl::info FLW 938 "$leaf_name, [format %.1f $late] ps late at $register, now fed from [$net getName] [ord::dbu_to_microns $distance] um away through $stages buffers, [format %+.1f $now] ps, every port register within [format %.1f $spread] ps of the mean"
}
global_connect
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/cranefly_fec/hold_margin.tcl

# The port budgets count from the clock of a register near the mean arrival,
# with the derates on both clock paths, so each of the framer's 513 inputs
# needs about 40 ps of delay at FF, and BUFx2 gives 9.5 ps. The platform
# bars the HB delay cells with its weak cells; this repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_clock_skew
