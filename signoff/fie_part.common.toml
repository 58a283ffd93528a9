# ============================================================================
# fie_part.common.toml : partition sign-off settings of every layout
# ============================================================================
# Included by fie_part.toml (release 1.2's layout) and fie_part_eco.toml (the
# crosstalk ECO's), which add the files that they judge.

design = "designs/fie_part.json"
patience = 2

# The kit's density rules are chip rules: they measure the die, and
# TopMetal2 is the top's layer (its straps cross the partition there, and the
# top fills round them), so the partition alone, with no TopMetal2, fails
# TM2.c and nothing else (the kit's density deck on the filled partition).
# They are judged in the top's run, over the whole die with the four
# partitions' fill in it. The fill's own rules (MFil, TM1Fil) are in the
# main rules, which run here.
[decks]
density = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/fie_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fie_part/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: set from flat timing of the four placed contexts of the
# floorplan (the budget record, run F4), then once more from flat timing of
# the layouts built with them (run F5): the worst outside delay of each port
# group plus 0.5 ns. Each entry is the least budget that the constraints may
# give; the first binds the ports that no later entry names, and the later
# ones tighten.
# ----------------------------------------------------------------------------
[[timing.port]]
name = "*"
input_ns = [0, 1.3]
output_ns = [0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctl_*"
input_ns = [0, 1.7]

[[timing.port]]
name = "win_*"
input_ns = [0, 1.6]

[[timing.port]]
name = "pix_*"
input_ns = [0, 1.6]

[[timing.port]]
name = "rst_n"
input_ns = [0, 1.9]

[[timing.port]]
name = "scan_in*"
input_ns = [0, 4.9]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0, 28.3]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0, 28.3]

[[timing.port]]
name = "xout_*"
output_ns = [0, 5.3]

[[timing.port]]
name = "scan_out*"
output_ns = [0, 3.7]

# ----------------------------------------------------------------------------
# SRAMs, by the kit's views (the platform's single-port Liberty states its
# output load limit in farads)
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
# Partition bench: every operation and mid-operation resets at the
# partition's own ports, on the vectors in tests/cases/part, at the package's
# SPC (1). Its SPC = 2 build runs in tests/unit/part/run.sh: the mutant check
# builds every bench on the RTL as elaborated at the package's SPC, whose
# ports are half as wide as the SPC = 2 bench's.
# ----------------------------------------------------------------------------
[[extra_bench]]
top = "fie_part_tb"
files = ["tests/unit/part/fie_part_tb.sv"]
plusargs = ["+test=passes", "+test=reset"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# ----------------------------------------------------------------------------
# Structure and register matching
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["win_coef[15]"]
reason = "window entries are Q1.15 in 0 .. 0x7FFF, so bit 15 of each coefficient lane is always 0 and the multiplier has no row for it"

# No [[retimed]] entry: synthesis keeps every register under its own name.
# The valid bits of the FFT's delay lines are a packed vector, which the RTL
# reader and synthesis number alike; as an unpacked array the reader put
# element 0 at the top bit, and the register check compared each bit with
# the one at the other end of its line (runs/runs.rst, section 16.1).
