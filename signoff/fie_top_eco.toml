# ============================================================================
# fie_top_eco.toml : engine top crosstalk ECO sign-off configuration
# ============================================================================

include = ["signoff/fie_top.limits.toml", "signoff/fie_top.common.toml"]
name = "fie_top-eco"

# The ECO's layout (eco/eco.mk): the base flow's routed top with the reset,
# clock and scan-enable nets cured of crosstalk glitches. Synthesis is the
# base flow's: the ECO changes no logic.
[files]
synth = "build/fie_top/synth.v"
def = "build/eco/build/fie_top/final.def"
gds = "build/eco/build/fie_top/final.gds"

# ----------------------------------------------------------------------------
# Hardened partition: the ECO's, with its own views
# ----------------------------------------------------------------------------
[[macro]]
name = "fie_part"
lef = "build/eco/build/fie_part/views/fie_part.lef"
gds = "build/eco/build/fie_part/final.gds"
lib = { slow = "build/eco/build/fie_part/views/fie_part_slow_1p08V_125C.lib", typical = "build/eco/build/fie_part/views/fie_part_typ_1p20V_25C.lib", fast = "build/eco/build/fie_part/views/fie_part_fast_1p32V_m40C.lib" }

# ----------------------------------------------------------------------------
# What the ECO may change
# ----------------------------------------------------------------------------
# Against the base flow's routed top the logic, the pins and the outline
# stand. The cure adds buffers (xtalk_*), which 'placement' does not count,
# and resizes buffers of the core reset's tree, of the partitions' reset and
# the repair buffers that drive reset nets; those that no longer fit are
# moved by the legalizer. Its last session sizes up rebuffer8704, the weak
# driver of the path from u_part0's xout_valid[1], which moves one row.
[frozen]
start = "build/fie_top/final.def"
keep = ["logic", "placement", "pins", "outline"]
except = [
    "_02272__tree*",
    "_02280__tree*",
    "rebuffer4846",
    "rebuffer4848",
    "rebuffer8704",
    "rebuffer9623",
    "rebuffer9625",
]
reason = "buffers of the core reset's tree, of the partitions' reset tree and repair buffers on reset nets, resized by the crosstalk cure, and the driver that its last session sizes up on the path from u_part0's xout_valid[1], moved where the larger cell no longer fits"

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
max = 70

[[goal]]
figure = "cells_moved"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 900
