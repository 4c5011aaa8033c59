# =============================================================================
# check_flow.tcl : constraints, placement and supplies of a placed block
# =============================================================================

# check_flow.py reads the log of this session, section by section

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

puts "==== read_sdc $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

puts "==== check_setup"
check_setup -verbose

puts "==== check_placement"
if {[catch {check_placement -verbose} message]} {
  puts "RESULT check_placement fail: $message"
} else {
  puts "RESULT check_placement pass"
}

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  puts "==== check_power_grid $name"
  if {[catch {check_power_grid -net $name} message] || !$message} {
    puts "RESULT check_power_grid $name fail: $message"
  } else {
    puts "RESULT check_power_grid $name pass"
  }
}

puts "==== end"
