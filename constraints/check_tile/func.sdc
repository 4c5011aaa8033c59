# =============================================================================
# func.sdc : check tile functional mode
# =============================================================================

# Scan is off in functional operation, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

source constraints/check_tile/check_tile.sdc
