# =============================================================================
# check_tile.toml : sign-off configuration of the check tile
# =============================================================================

include = "signoff/check_tile.limits.toml"
design  = "designs/check_tile.json"

[files]
synth = "build/check_tile/results/asap7/check_tile/base/1_2_yosys.v"
odb   = "build/check_tile/results/asap7/check_tile/base/6_final.odb"
gds   = "build/check_tile/results/asap7/check_tile/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/check_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/check_tile/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port is registered inside the tile, which leaves 65% of the period
# outside on each side
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
against   = "mean"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops at the floorplan and are stitched after global placement, and the RTL ties scan_out low"
