# fie_top: the frame integration engine, top level.
# Limits from the block's requirements. Port budgets count from the mean clock arrival at the registers.

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                     # ceiling: twice the top level's own estimate of about 28,000 cells

[limits]
ir_drop_pct = 1.0                 # the top's share of the 3% static drop per rail; the partition has 2.0

[routing]
top_layer = "TopMetal1"           # signals up to TopMetal1
top_supply_layer = "TopMetal2"    # grid on TopMetal1 and TopMetal2

[[timing.clock]]
name = "clk"                      # core clock, 128 MHz
modes = ["func"]
period_ns = 7.81
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "acq_clk"                  # acquisition clock, 62.5 MHz, asynchronous to clk
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "*"                        # scan shift, 20 MHz, on every clock
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "acq_t*"                   # acquisition stream; the front end is adjacent
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]            # acq_tready
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_t*"                   # result stream; the DMA is across the die
modes = ["func"]
input_ns = [0.0, 3.9]             # res_tready
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"     # from the bench's line 'FIGURE frame_cycles N': core cycles per frame in steady state
max = 16384                       # SPC = 1, the sizing parameter's setting; 8,192 at SPC = 2

[[goal]]
figure = "die_area_um2"           # the whole outline, keep-out included: under 7 mm2
max = 7000000

[decks]
density = true                    # the die is filled: the kit's density rules hold over the whole die
