# ------------------------------------------------------------------
# snowfinch_det.limits.toml   sign-off limits of the detector block
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
# The frozen RTL synthesises to 104,115 logic cells at four trellis states,
# the smallest state count accepted, so the planned size was corrected at
# RTL freeze from the first estimate of 33,000 to 105,000 cells.
cells = 105000           # planned size; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 2          # static drop on each supply net

[routing]
top_layer        = "Metal5"      # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the top level

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["core_clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Sample input, west edge: 65% of the period is spent outside the block
[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Register ring, south edge
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# LLR output of the base floorplan (east edge), and the floor for every
# other port in every mode. It is a catch-all on purpose, so that the
# revision B configuration can tighten the llr_ ports by an entry of its own.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Fixed at RTL freeze: 52% utilisation of the core by cells and SRAMs and a
# 1.5:1 rectangle give a die of 2,737.92 x 1,833.30 um.
[[goal]]
figure = "die_area_um2"
max    = 5020000

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Cycles per burst beyond its symbol count, in the sustained workload
[[goal]]
figure = "bench_overhead_cycles"
max    = 16
