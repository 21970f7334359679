# ------------------------------------------------------------------
# snowfinch_det.toml   sign-off configuration of the base block
# ------------------------------------------------------------------

include = ["signoff/snowfinch_det.limits.toml", "signoff/snowfinch_det.block.toml"]

[files]
synth = "build/flow/synth/snowfinch_det.v"
odb   = "build/flow/final/snowfinch_det.odb"
gds   = "build/flow/final/snowfinch_det.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
