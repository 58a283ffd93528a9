# ============================================================================
# fie_top.common.toml : engine top sign-off settings of every layout
# ============================================================================
# Included by fie_top.toml (release 1.2's layout) and fie_top_eco.toml (the
# crosstalk ECO's), which add the files that they judge.

design = "designs/fie_top.json"
patience = 3

# The kit's extra DRC rules run on one core each. On the 8.7 mm2 die of the
# first layout they ran past the time-out of a whole run and were left out;
# on the 7.12 mm2 die, with the partitions checked in their own runs, they
# passed in 17 minutes. Sign-off still leaves them out of a release of over
# 10,000 cells.
# The kit's density rules after fill (flow/common/fill.py): the whole die,
# the partitions' own fill included.
[decks]
extra_rules = true
density = true

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/fie_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fie_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports without a budget in the specification: resets and test ports
# ----------------------------------------------------------------------------
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# SRAMs inside the partition, by the kit's views (the platform's single-port
# Liberty states its output load limit in farads)
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# ----------------------------------------------------------------------------
# Crossings between acq_clk and clk, and the asynchronous resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray_q", "u_in_fifo.rd_gray_q"]
reason = "Gray-coded pointers of the input FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.gen_word[*].word_q"]
to = ["u_in_fifo.rd_data"]
reason = "input FIFO words, read in clk only where the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "acq_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released in each domain by its own reset synchronizer"

# ----------------------------------------------------------------------------
# The same bench at SPC = 2, which stays a setting of the RTL that passes.
# Coverage builds it from the sources with the define. The mutant check
# builds every bench on the RTL as elaborated at the package default
# (SPC = 1), so there these runs repeat their SPC = 1 forms. The bench check
# and its figures come from the design's own runs alone.
# ----------------------------------------------------------------------------
[[extra_bench]]
top = "fie_top_tb"
files = ["tb/fie_top_tb.sv"]
defines = ["FIE_SPC=2"]
plusargs = { "spc=2,test=workload,seed=1" = "+test=workload +seed=1", "spc=2,test=throughput,seed=2" = "+test=throughput +seed=2", "spc=2,test=core_reset,seed=6" = "+test=core_reset +seed=6" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
