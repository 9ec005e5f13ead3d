# ============================================================================
# baeza_bms.toml
# Sign-off configuration of the baeza_bms level
# ============================================================================

include = "signoff/baeza_bms.limits.toml"
design  = "design.json"

[files]
synth = "build/baeza_bms/synth/baeza_bms.v"
def   = "build/baeza_bms/flow/results/6_final.def"
gds   = "build/baeza_bms/flow/results/6_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
