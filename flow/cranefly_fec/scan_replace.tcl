# =============================================================================
# scan_replace.tcl : top-level scan swap and constraints read again
# =============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan_replace.tcl

# The swap destroys the flip-flops that the crossings' exceptions name. Each
# such exception then keeps its clock alone, a bound on every path from that
# clock, and is written so into every later stage's SDC. The exceptions from
# the clocks are removed and the constraints read again onto the new cells.
foreach clock [all_clocks] {
  unset_path_exceptions -setup -from $clock
  unset_path_exceptions -hold -from $clock
}
read_sdc $::env(TOP_SDC)
