# =============================================================================
# func.sdc : check tile functional mode
# =============================================================================

# Scan is off in functional operation, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

source constraints/check_tile/budgets.sdc

# Held, scan_en still has the budget of every other input
set_input_delay {*}$outside -max 650 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
