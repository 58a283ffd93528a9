# ============================================================================
# fie_part.toml : partition sign-off configuration
# ============================================================================

include = "signoff/fie_part.limits.toml"
design = "designs/fie_part.json"
patience = 2

[files]
synth = "build/fie_part/synth.v"
def = "build/fie_part/final.def"
gds = "build/fie_part/final.gds"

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
# Port budgets: the starting budgets of half the period each way, until flat
# timing of the four placed contexts sets them
# ----------------------------------------------------------------------------
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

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

[[retimed]]
registers = ["g_fft_single.u_fft.*line_valid*"]
reason = "the register check finds the next state of the valid bits of the FFT's delay lines different from the RTL, while the equivalence check of the flow (make eq-part) proves the netlist equal to the RTL; they rest on the random runs"
