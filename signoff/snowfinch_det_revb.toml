# ------------------------------------------------------------------
# snowfinch_det_revb.toml   sign-off configuration of revision B
# ------------------------------------------------------------------

include = ["signoff/snowfinch_det.limits.toml", "signoff/snowfinch_det.block.toml",
           "signoff/snowfinch_det_revb.ports.toml"]
name    = "snowfinch_det_revb"

# The function is unchanged, so the netlist is proved against the base's
# synthesis of the frozen RTL.
[files]
synth = "build/flow/synth/snowfinch_det.v"
odb   = "build/revb/final/snowfinch_det.odb"
gds   = "build/revb/final/snowfinch_det.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revb/shift.sdc"]

# ------------------------------------------------------------------
# Frozen against the base
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/final/snowfinch_det.odb"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order",
          "outline"]
layers = ["TopMetal1", "TopVia1"]
# The 22 LLR pins move to the north edge, which changes their shapes and
# the order of both edges. No cell is excepted, because none moves.
except = ["llr_ready", "llr_valid", "llr_first", "llr_last", "llr_data[0]", "llr_data[1]",
          "llr_data[2]", "llr_data[3]", "llr_data[4]", "llr_data[5]", "llr_data[6]", "llr_data[7]",
          "llr_data[8]", "llr_data[9]", "llr_data[10]", "llr_data[11]", "llr_carrier[0]",
          "llr_carrier[1]", "llr_carrier[2]", "llr_carrier[3]", "llr_carrier[4]", "llr_carrier[5]"]
reason = "revision B moves the LLR pins from the east edge to the north edge"
