# =============================================================================
# cranefly_fec.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/cranefly_fec.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
