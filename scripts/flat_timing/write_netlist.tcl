# =============================================================================
# write_netlist.tcl : Verilog netlist of a layout for flat timing
# =============================================================================

read_db $::env(FLAT_DB)

# Taps and fill have no signal pin and no Liberty cell
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "write_netlist: [file tail $::env(FLAT_NETLIST)] from [file tail $::env(FLAT_DB)], [llength $physical] physical cells left out"
