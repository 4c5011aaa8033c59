# =============================================================================
# cranefly_fec.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/cranefly_fec.limits.toml", "signoff/cranefly_fec_shared.toml"]
design  = "design.json"

[files]
synth = "build/cranefly_fec/results/asap7/cranefly_fec/base/1_2_yosys.v"
odb   = "build/cranefly_fec/results/asap7/cranefly_fec/base/6_final.odb"
gds   = "build/cranefly_fec/results/asap7/cranefly_fec/base/6_final.gds"
