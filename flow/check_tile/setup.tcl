# =============================================================================
# setup.tcl : check tile parasitics for every flow session
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is built on M5
# at 19 ohm/um, so the stock figure overstates insertion delay by half.
set_wire_rc -clock -layer M5
