# =============================================================================
# crossing_reset.tcl : crossing receiver reset ECO on the routed top
# =============================================================================

# eco/crossing_reset.patch has the receiver's acknowledge follow the
# synchronized request in reset. Out of reset it already does (it toggles
# exactly when the two differ), so the patched acknowledge register simply
# takes the synchronized request in every cycle. In the frozen netlist its D
# input is a two-input gate of the synchronizer's QN and a reset term; that
# gate is replaced by an inverter of QN in the same place, and the nets on
# its pins are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Acknowledge registers
# -----------------------------------------------------------------------------

set edited {}
set report [open $::env(REPORTS_DIR)/eco_crossing_reset.rpt w]
puts $report "Crossing receiver reset ECO on [file tail $::env(ECO_START)]"

foreach crossing {u_control_crossing u_status_crossing} {
  set register [$block findInst "$crossing.acknowledge\$_SDFFE_PN0P_"]
  set sync     [$block findInst "$crossing.u_request_sync.sync_out\$_DFF_P_"]
  if {$register eq "NULL" || $sync eq "NULL"} {
    utl::error FLW 970 "$crossing: acknowledge or request synchronizer register not found"
  }
  set d_net  [[$register findITerm D] getNet]
  set qn_net [[$sync findITerm QN] getNet]

  set gate "NULL"
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || [llength [$d_net getITerms]] != 2} {
    utl::error FLW 971 "$crossing: [$d_net getName] is not a gate driving the acknowledge register alone"
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 2 || $qn_net ni $inputs} {
    utl::error FLW 972 "$crossing: [$gate getName] does not take the synchronized request"
  }
  set reset_net [lindex $inputs [expr {1 - [lsearch $inputs $qn_net]}]]

  set gate_name   [$gate getName]
  set gate_master [[$gate getMaster] getName]
  lassign [$gate getLocation] x y
  set orient [$gate getOrient]
  odb::dbInst_destroy $gate

  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${crossing}_acknowledge_next]
  $inverter setOrient $orient
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $qn_net
  [$inverter findITerm Y] connect $d_net

  puts $report [format "%-20s %s %s removed, %s added at (%.3f, %.3f) um, A %s, Y %s, reset term %s loses a load" \
    $crossing $gate_master $gate_name [$inverter getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [$qn_net getName] [$d_net getName] [$reset_net getName]]
  lappend edited $d_net $qn_net $reset_net
}

# -----------------------------------------------------------------------------
# Placement and route
# -----------------------------------------------------------------------------

global_connect
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_route -end_incremental

# Access points for the new cells, written to the database that the route
# session reads
pin_access
write_db $::env(RESULTS_DIR)/6_eco_grt.odb

puts $report "Nets routed again: [join [lmap net $edited {$net getName}] {, }]"
close $report

eco_route $::env(RESULTS_DIR)/6_eco_grt.odb $edited $::env(RESULTS_DIR)/6_1_fill.odb
