# =============================================================================
# cranefly_fec_eco.toml : sign-off configuration of the crossing reset ECO
# =============================================================================

# The frozen top's final database with eco/crossing_reset.patch made in it by
# eco/crossing_reset.tcl (make eco-crossing-reset-db). The RTL is the patched
# copy and the synthesized netlist is that copy's own.

include = ["signoff/cranefly_fec.limits.toml", "signoff/cranefly_fec_shared.toml"]
name    = "cranefly_fec_eco"
design  = "build/eco/crossing_reset/design.json"

[files]
synth = "build/eco/crossing_reset/synth/results/asap7/cranefly_fec/base/1_2_yosys.v"
odb   = "build/eco/crossing_reset/top/results/asap7/cranefly_fec/base/6_final.odb"
gds   = "build/eco/crossing_reset/top/results/asap7/cranefly_fec/base/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen
# -----------------------------------------------------------------------------

# Each acknowledge register's two-input D gate gives way to an inverter in its
# place; nothing else may move, and ports, pins, outline and clock tree stay.
[frozen]
start  = "build/cranefly_fec/results/asap7/cranefly_fec/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_20641_", "_21020_"]
reason = "the two NOR2 gates that fed the acknowledge registers are replaced by inverters in the same places"

# -----------------------------------------------------------------------------
# ECO size
# -----------------------------------------------------------------------------

# Two inverters in, two gates out, and the six nets on their pins routed
# again
[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 6
