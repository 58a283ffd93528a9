# ============================================================================
# fie_part_eco.toml : partition crosstalk ECO sign-off configuration
# ============================================================================

include = ["signoff/fie_part.limits.toml", "signoff/fie_part.common.toml"]
name = "fie_part-eco"

# The ECO's layout (eco/eco.mk): the base flow's routed partition with the
# reset, clock and scan-enable nets cured of crosstalk glitches. Synthesis
# is the base flow's: the ECO changes no logic.
[files]
synth = "build/fie_part/synth.v"
def = "build/eco/build/fie_part/final.def"
gds = "build/eco/build/fie_part/final.gds"

# ----------------------------------------------------------------------------
# What the ECO may change
# ----------------------------------------------------------------------------
# Against the base flow's routed layout the logic, the pins and the outline
# stand. The cure adds buffers and tie cells (xtalk_*), which 'placement'
# does not count, and resizes buffers of the reset tree and one clock
# buffer; those that no longer fit are moved by the legalizer, which also
# moves a repair buffer beside a new cell.
[frozen]
start = "build/fie_part/final.def"
keep = ["logic", "placement", "pins", "outline"]
except = [
    "_01890__tree*",
    "clkbuf_16_1_0_clk",
    "rebuffer1507",
]
reason = "reset tree buffers and a clock buffer resized by the crosstalk cure, moved where the larger cell no longer fits, and a repair buffer beside a new cell moved by the legalizer"

# ----------------------------------------------------------------------------
# The ECO's own targets (doc/plan.rst, section 10)
# ----------------------------------------------------------------------------
# The glitch measure (make glitch) is the project's own check: every quiet
# net under 0.40 of the supply at both corners. The bounds below are the
# ECO's planned size (doc/plan.rst, section 10.6), raised for release 1.5,
# whose rebuilt top starts from more nets over the selection share and
# whose cure spaces and reroutes more nets than release 1.3's did.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 700
