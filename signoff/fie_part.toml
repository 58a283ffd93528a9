# ============================================================================
# fie_part.toml : partition sign-off configuration
# ============================================================================

include = ["signoff/fie_part.limits.toml", "signoff/fie_part.common.toml"]

# release 1.2's routed layout, as the base flow builds it
[files]
synth = "build/fie_part/synth.v"
def = "build/fie_part/final.def"
gds = "build/fie_part/final.gds"
