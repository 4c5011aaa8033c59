# =============================================================================
# clock_prepare.tcl : take the memories off the clock before the tree
# =============================================================================

# The tree builder would put the memories on one macro tree with the tiles,
# clocked well ahead of the registers that they talk to. Their clock pins
# leave the net here, and clock.tcl hangs each on the nearest leaf of the
# register tree once the tree is built. ORFS sources this file inside a
# procedure, hence the global name.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "check_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Took [llength $::memory_clock_pins] memory clock pins off the clock net"
