# =============================================================================
# check_tile.sdc : check tile constraints for the flow, both modes at once
# =============================================================================

# The flow reads this file alone, with scan_en free so that shift paths get
# hold repair. Sign-off reads budgets.sdc through func.sdc, which holds
# scan_en low, and times shift at 10 ns through shift.sdc.

source $::env(PROJECT_ROOT)/constraints/check_tile/budgets.sdc

# scan_en switches only in shift mode, at a 10 ns period with 4 ns outside,
# which leaves 6 ns to the scan enables. Its input delay gives it the same
# 6 ns at the flow's 1 ns period, so that repair works on no path that is
# timed tighter than in either mode.
set shift_period  10000
set shift_outside 4000
set_input_delay {*}$outside -max [expr {$shift_outside - ($shift_period - 1000)}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
