# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, at
one sample a cycle, as four hardened partitions `fie_part` (one abstract placed four ways, five
SRAMs each) and the top level `fie_top`.

![Routed top, release 1.1 (cf07362)](runs/fie_top_route.png)

The specification is `doc/plan.rst`, the ports and packets `doc/interface.rst`, the review
table `doc/design_review.rst`, the budget record `doc/budgets.rst` (with `runs/budgets.csv`) and
the integration notes `doc/integration.rst`. Run records: `runs/runs.rst` (layout runs S, P),
`runs/signoff_part.rst` (W), `runs/signoff_top.rst` (T), `runs/mutants.rst` (M) and
`doc/budgets.rst` (flat runs F).

## After release 1.1: metal fill and the keep-out's edge

The main branch after release 1.1 adds metal fill to both levels' GDS and a check of the
keep-out on the GDS, and changes the layouts in two small places (layout run P20,
`runs/runs.rst`, section 14):

- Metal fill (`flow/common/fill.py`): Metal1 to TopMetal1 inside the partition, Metal1 to
  TopMetal1 round the partitions and TopMetal2 over the whole die at the top, none in the
  keep-out. The kit's density rules, unchecked in 1.1, now run in the top's sign-off over the
  whole die; the partition's run leaves them to the top's, since TopMetal2 is the top's layer
  (`signoff/fie_part.toml`).
- `make keep-out-gds` reads the top's GDS flat. On release 1.1's GDS it failed: the n-well and
  p+ implant of `u_part3`'s edge cells reached 0.24 um into the keep-out. The partition's rows
  now keep one site free along that edge (start 62.5%, routed 69.9%).
- The top's shift-mode repair holds its drivers to 270 fF: the first sign-off of P20 (T11)
  failed on one scan-enable tree driver at 306.1 fF against 300, where the flow read 280.

Sign-off of P20 (commit 5000895): W14 fie_part SIGNOFF PASS (28 checks), T12 fie_top
SIGNOFF PASS (30 checks, die and frame goals and the density rules included). No release run was made on P20: release 1.1 (below) is the last release, and its
layouts have no fill.

Open on the main branch:

- The top's shift-mode setup slack is +0.068 ns, on the top's share of `scan_en` into
  `u_part1` (T12); the repair that cured the load above took it from +0.293 ns.
- Shapes past the die: rails and via stacks of rows that end on the die's south and north
  edges, and the partitions' TopMetal1 strap ends, up to 0.63 um; the n-well of the top's own
  rows at its west and east edges, 0.24 um (`doc/integration.rst`).
- Timing is extracted from the database and does not count the fill (0.5 um from drawn metal on
  Metal1 to Metal5, 3 um on the TopMetal layers).
- The other open items of 1.1 below stand, but for the density rules.

CI's `.ci/run` on a clean checkout of 5000895 with an empty HOME passed, `make test` in 1,877 s.
Flat timing on P20 (F7): every port group of every instance within its budget in both modes at
slow and fast, worst setup +0.187 ns and hold +0.075 ns; insertion delay at most 3.702 ns.

## Release 1.1

Release 1.1 is commit f9878fd. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it
built both levels from the committed files (the same layouts as P19), ran `signoff run
--release` at each level and then the project's own checks, all of which passed, in 20 minutes.
The verdicts (runs W13 and T10):

    SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs measured every recorded figure again with the value that W12 and T9 recorded; `make
handoff` on the same checkout collected the hand-off views (22 files). CI's `.ci/run` on a clean
checkout of f9878fd with an empty HOME passed, `make test` in 1,607 s. The commits after f9878fd
change documents and run records, and one variable name in the views' script, whose views came
out byte for byte the same.

What 1.1 changes from 1.0 (release 1.0 is commit d9eea3a, and stays buildable from it):

- The floorplan. Release 1.0's die, 7.12 mm2 at 1.72:1, missed both limits because a north
  column between `u_part2` and `u_part3` carried their nets to the crossbar. In 1.1 every
  partition's port window lies on the edge that faces the middle band, at its inner corner, over
  a corridor of cell rows added at the partition's inner edge (1,558.08 x 929.88 um); the north
  pair abuts; `u_part0` R0, `u_part1` MY, `u_part2` MX and `u_part3` R180 place the one
  abstract, which declares `SYMMETRY X Y`. The die is 3,416.16 x 2,048.76 um, 6.999 mm2 at
  1.667:1, the band 189 um (`runs/runs.rst`, section 13).
- The flow: SRAM read registers held at their data pins, tie cells split, scan-enable and reset
  trees before placement, a functional repair round on extracted wires, the band on the global
  router's grid, global routing with no place over at both levels (the 1.0 allowance of 10 is
  gone), the views' mean clock arrival beside each timing view.
- Budgets set from the placed contexts (F4) and once more from the routed layouts (F5); the
  top's constraints hold the top's share of each input budget, and flat timing counts a group
  over its budget as a miss (`doc/budgets.rst`, section 6).
- Measurements: the band's load at its cuts beside the windows (`make band-load`) in place of
  the north column's; DRC of the abutted pair (`make seam-drc`).
- The RTL is unchanged: it is declared frozen again as of commit f27f588, the last commit that
  changed it; a later change needs a reason from a report, a review or a failing test.

Closed in 1.1: the die and aspect limits (signed off by the die goal), the partition's routed
utilization (69.9%), the top's sign-off and release, the pixel-budget overrun of 1.0, and the
planned cell count (corrected in the specification, section 9, to the measured design).

Open in 1.1 (the project lists no pending item: there is no `signoff/pending`):

- The kit's density rules are unchecked at both levels: the layouts have no metal fill.
- The top's share of the partitions' output budgets is held by flat timing only; sign-off
  accepts no timing startpoint on an inner pin (`doc/budgets.rst`, section 6).
- The top's global route passes with no place over at placement densities of 0.64 to 0.66, and
  ran one place over with Metal3 held back 20%: its margin beside `u_part1`'s window is small
  (`runs/runs.rst`, section 13.2).
- The die is 1,108 um2 under its limit of 7 mm2, and the partition's routed utilization 0.1
  points under 70%.

Known weaknesses and partial checks (unchanged from 1.0):

- The drift measured on weakly textured scenes is biased towards zero (0.10 pixel of error at
  0.35 cycles a pixel of texture, up to 0.58 pixel at 0.2), and drifts near 30 pixels on both
  axes at once are not measured correctly; the frame takes 16,119 of its 16,384 cycles.
- Two mutants survive the top (T10) and four the partition's design bench (W13; two with the
  partition's own bench), each with its reason in `runs/mutants.rst`; a release counts the
  design's own bench only.
- Sign-off's rtl check rests some compare points on random cycles rather than a proof; `make
  eq-part eq-top` proves each placed netlist equal to the RTL. Sign-off times the partitions
  inside the top by their Liberty views; flat timing is the project's own check of the
  boundary.

## Targets and measured results

Every figure is of the layouts of P20 (commit 5000895, with metal fill) unless the row names
another run; release 1.1's runs (W13, T10) are of P19 (commit cf07362), which has no fill.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks; release 1.1 with the release bars PASS, 29 checks | 5000895 W14; f9878fd W13 |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks, die and frame goals and density rules met; release 1.1 with the release bars PASS, 31 checks | 5000895 T12; f9878fd T10 |
| Die | under 7 mm2 | 3,416.16 x 2,048.76 um = 6,998,892 um2 | T12 |
| Aspect ratio | 1.5:1 to 1.7:1 (about 1.6:1) | 1.667:1 | cf07362, `make check-floorplan` |
| Core clock 7.81 ns, setup | slack >= 0, every corner | partition +0.353 ns; top +0.189 ns (slow) | W14, T12 |
| Hold, both modes | slack >= 0, every corner | partition +0.098 ns; top +0.117 ns (fast) | W14, T12 |
| Shift clock 50 ns | slack >= 0 | top +0.068 ns (the top's share of `scan_en` into `u_part1`), partition +16.88 ns | T12, W14 |
| Flat timing, both levels | met, both modes, slow and fast | func setup +0.187 ns, hold +0.075 ns; every group of every instance within its budget (0 misses) | F7 on P20 (`make flat-timing`, sign-off parasitics of W14 and T12) |
| Port budgets | from the placed contexts, then from flat timing | set from F4, then F5; record before, after and flat slack | 11d9785, 6d359c8; `doc/budgets.rst` |
| Frame cycles | at most 16,384 | 16,119 | T12 bench |
| Bench against the model | every word equal | 10 of 10 runs at both levels; gate level 20 of 20 at each | T12, W14 |
| Coverage | 90% lines and branches | top 99.5% / 98.3%; partition 100% / 99.0% | T12, W14 |
| Mutants | 85% (control 70%) | top 28 of 30, control 19 of 20; partition 28 of 30 with its own bench, 18 of 20; release 1.1: partition 26 of 30 by the design's bench alone | T12, W14; W13 |
| Cells | requirements' estimate about 78,000 (SPC = 1); plan corrected to about 109,000 | 108,978 (4 x 19,143 + 32,406) | cf07362, `make cells` |
| SRAMs | 20 | 20 | T12 |
| Partition | about 1.45 mm2; 63% start; project: at most 70% routed | 1,558.08 x 929.88 um (1.449 mm2); 62.5%; 69.9% | P20, `make check-final` |
| Top regions | at most 70% | column 66.7%, band 68.6%, pocket 67.2% routed | P20, `make check-final` |
| Plain channels | at most 40 um | none that wide | P20, `make check-final` |
| Keep-out | no cells, nothing below TopMetal2 | none in the database or in the GDS (release 1.1's GDS: n-well and p+ 0.24 um into it) | P20, `make check-final keep-out-gds` |
| Density | the kit's rules | met over the whole die after fill; the partition's run leaves them to the top's | T12 |
| Band load | nets within the band's tracks | 49.1% at the worst cut (562 nets) | P20, `make band-load` |
| Insertion delay | at most 5.1 ns | 3.702 ns (partitions), 3.412 ns (top) | P20, `make insertion-delay` |
| Scan chains | every chain shifts | 2 of 2 partition, 10 of 10 top | P20, `make scan-flush-part scan-flush-top` |
| Static IR drop | partition 2.0%, top 1.0% | 0.105%; 0.123% | W14, T12 |
| Power (workload, typical) | - | 130.0 mW, of which the partitions 87.9 mW | T12 |
| Routing | no place over, 0 router violations | 0 and 0 at both levels | P20 |
| Abutted seam | DRC clean | no marker within 5 um of the seam (the pair 0.1 um apart fails, as it must) on release 1.1's partition; T12's DRC on the whole die of P20 | f9878fd, `make seam-drc`; T12 |

## Test command

    make test

It runs the model's self-test, the lock check, the design and bench checks of both levels, the
four-state reset check, synthesis, placement and the early sign-off of each level, the
equivalence of each level's placed netlist with the RTL, the floorplan check, routing and GDS of
both levels, the scan flush of every chain on both routed netlists and its fault runs, the band
load and routed-fill checks, the keep-out check on the top's GDS, the unit tests at both settings of `SPC`, then coverage and mutants
of both levels. CI (`.ci/run`) calls `make test` on a clean checkout.

`make signoff` builds both levels, runs the whole sign-off of each and then `make flat-timing
insertion-delay scan-flush-part scan-flush-top band-load check-final keep-out-gds`; `make handoff` collects
the hand-off views in `build/handoff/` (`doc/integration.rst`); `make seam-drc` runs the DRC of
the abutted pair.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. The IHP SG13G2 kit is read where it is
installed (`$PDK_ROOT`).
