# ============================================================================
# fie_top.toml : engine top sign-off configuration
# ============================================================================

include = ["signoff/fie_top.limits.toml", "signoff/fie_top.common.toml"]

# release 1.2's routed layout, as the base flow builds it
[files]
synth = "build/fie_top/synth.v"
def = "build/fie_top/final.def"
gds = "build/fie_top/final.gds"

# ----------------------------------------------------------------------------
# Hardened partition, four instances of one abstract
# ----------------------------------------------------------------------------
[[macro]]
name = "fie_part"
lef = "build/fie_part/views/fie_part.lef"
gds = "build/fie_part/final.gds"
lib = { slow = "build/fie_part/views/fie_part_slow_1p08V_125C.lib", typical = "build/fie_part/views/fie_part_typ_1p20V_25C.lib", fast = "build/fie_part/views/fie_part_fast_1p32V_m40C.lib" }
