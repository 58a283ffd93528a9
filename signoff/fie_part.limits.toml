# fie_part: the hardened partition (four instances of one abstract).
# Limits from the block's requirements. The partition's port budgets are the project's own,
# derived from the four placed contexts and recorded with flat timing.

kind = "block"
kit = "ihp-sg13g2"
cells = 48000                     # ceiling: twice the partition's estimate of about 24,000 cells

[limits]
ir_drop_pct = 2.0                 # the partition's share of the 3% static drop per rail; the top has 1.0

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"                      # core clock, 128 MHz
modes = ["func"]
period_ns = 7.81
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"                        # scan shift, 20 MHz
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]
