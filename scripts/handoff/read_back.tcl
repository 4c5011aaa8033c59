# =============================================================================
# read_back.tcl : read a level's hand-off views as a new user would
# =============================================================================

# Runs in sta and in openroad, and prints one line for each port, pin and bus
# that it finds. run.py compares them.

set design  $::env(READ_BACK_DESIGN)
set in_odb  [expr {[info commands ::ord::get_db] ne ""}]
set tool    [expr {$in_odb ? "openroad" : "sta"}]

proc files {name} {
  if {![info exists ::env($name)]} { return {} }
  return [string trim $::env($name)]
}

proc fail {message} {
  puts "READ_BACK FAIL $message"
  exit 1
}

foreach file [concat [files READ_BACK_LEFS] [files READ_BACK_CELL_LEF] [files READ_BACK_LIBERTY] \
                [files READ_BACK_CELL_LIBERTY] [files READ_BACK_NETLIST]] {
  if {![file readable $file]} { fail "missing $file" }
}

# -----------------------------------------------------------------------------
# Read and link
# -----------------------------------------------------------------------------

# The kit's Liberty warns of timing groups on output pins, which say nothing
# of the views under check.
suppress_msg 1212

if {$in_odb} {
  foreach file [concat [files READ_BACK_LEFS] [files READ_BACK_CELL_LEF]] {
    read_lef $file
  }
}

foreach file [files READ_BACK_LIBERTY] {
  read_liberty $file
}

proc library_names {} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend names [[$libraries next] name]
  }
  $libraries finish
  return $names
}

# The library under check is the one that its file adds
set before [library_names]
read_liberty [files READ_BACK_CELL_LIBERTY]
set added {}
foreach name [library_names] {
  if {$name ni $before} { lappend added $name }
}
if {[llength $added] != 1} {
  fail "[files READ_BACK_CELL_LIBERTY] adds [llength $added] libraries"
}
set library [sta::find_liberty [lindex $added 0]]
puts "READ_BACK library $added"

read_verilog [files READ_BACK_NETLIST]
if {$in_odb} {
  link_design $design
} elseif {![link_design -no_black_boxes $design]} {
  fail "link_design $design"
}

# -----------------------------------------------------------------------------
# Ports of the netlist
# -----------------------------------------------------------------------------

proc direction {name} {
  switch -- [string tolower $name] {
    input               { return input }
    output - tristate   { return output }
    inout - bidirect    { return inout }
    default             { return "other:$name" }
  }
}

set ports [[[sta::top_instance] cell] port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set width 0
    while {[$members has_next]} {
      set member [$members next]
      puts "READ_BACK bit netlist [get_name $member] [direction [sta::port_direction $member]]"
      incr width
    }
    $members finish
    puts "READ_BACK bus netlist [get_name $port] $width"
  } else {
    puts "READ_BACK bit netlist [get_name $port] [direction [sta::port_direction $port]]"
  }
}
$ports finish

# -----------------------------------------------------------------------------
# Pins of the Liberty cell
# -----------------------------------------------------------------------------

set cell [$library find_liberty_cell $design]
if {$cell eq "NULL"} {
  fail "library $added has no cell $design"
}

set pins [$cell liberty_port_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_pwr_gnd]} {
    puts "READ_BACK supply liberty [$pin name] [get_property $pin direction]"
  } elseif {[$pin is_bus] || [$pin is_bundle]} {
    set members [$pin member_iterator]
    set width 0
    while {[$members has_next]} {
      set member [$members next]
      puts "READ_BACK bit liberty [$member name] [direction [get_property $member direction]]"
      incr width
    }
    $members finish
    puts "READ_BACK bus liberty [$pin name] $width"
  } else {
    puts "READ_BACK bit liberty [$pin name] [direction [get_property $pin direction]]"
  }
}
$pins finish

# -----------------------------------------------------------------------------
# Pins of the LEF macro
# -----------------------------------------------------------------------------

if {$in_odb} {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "no LEF macro $design"
  }
  puts "READ_BACK macro [$master getName] [$master getType]"
  foreach term [$master getMTerms] {
    set use [$term getSigType]
    if {$use in {POWER GROUND}} {
      puts "READ_BACK supply lef [$term getName] $use"
    } else {
      puts "READ_BACK bit lef [$term getName] [direction [$term getIoType]]"
    }
  }
}

puts "READ_BACK done $tool"
