# ------------------------------------------------------------------
# func.sdc   revision B functional mode constraints
# ------------------------------------------------------------------

set snowfinch_mode func
source constraints/snowfinch_det.sdc

# ------------------------------------------------------------------
# LLR output, north edge (core_clk)
# ------------------------------------------------------------------

# The shared file has set the base's east-edge budgets on these ports.
# Only the maximum delays are set again here, with the same clock and
# reference register, so each replaces its base value and the minimum
# delays stay.
set_output_delay {*}$outside -max 4.6 $llr_outputs
set_input_delay  {*}$outside -max 4.2 [get_ports llr_ready]
