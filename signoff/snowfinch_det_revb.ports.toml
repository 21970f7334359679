# ------------------------------------------------------------------
# snowfinch_det_revb.ports.toml   revision B budgets of the LLR port
# ------------------------------------------------------------------

# The decoder moves north at the top level, which shortens the LLR bus
# outside the block. Shift mode keeps the locked entry.
[[timing.port]]
name      = ["llr_*"]
modes     = ["func"]
output_ns = [0.0, 4.6]
input_ns  = [0.0, 4.2]
