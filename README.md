# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, at
one sample a cycle, as four hardened partitions `fie_part` (one abstract placed four ways, five
SRAMs each) and the top level `fie_top`.

![Routed top, releases 1.3 and 1.4 (crosstalk ECO X2 on layout P22)](runs/fie_top_small.png)

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`,
`doc/budgets.rst`, `doc/integration.rst`, `doc/releases.rst` (1.0 to 1.3); run records in
`runs/`.

## Targets and measured results at release 1.4

Release 1.4 is commit 399caed: release 1.3's layouts, byte-equal (the ECO X2 on P22), with the
router's own options and commands moved to `tools/`, a timing check with crosstalk delay, and a
faster CI. Its release run, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` on a clean
clone of 0313580, whose flow the release keeps (92 minutes), gave SIGNOFF PASS for each level's
base configuration (W20, 29 checks; T19, 31) and ECO configuration (WE4, 31; TE5, 32) and passed
every project check on the ECO's layouts, with byte-equal DEFs; `make si-timing-eco` there gave
the committed records byte for byte. Later commits change the test targets and records alone.
The figures below are of the ECO's layouts; the project's checks name their make target.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, base and ECO | SIGNOFF PASS, release bars | partition 29 and 31 checks; top 31 and 32 checks | W20, WE4; T19, TE5 |
| Crosstalk glitch | every quiet net under 0.40 of the supply, slow and fast | worst 0.374 (partition), 0.335 (top); release 1.2: 0.700, 0.682 | `make glitch` |
| Router's warning | no reset net that neighbours could flip | none at either level (release 1.2: 6 and 5 nets) | `make tool-noise` |
| Timing with crosstalk | setup and hold >= 0, both modes, slow and fast; port groups within budget | **missed** (listed): flat setup -3.655 ns, hold -0.782 ns (slow), hold -0.311 ns (fast); clock nets' coupling alone: hold -0.188 ns; the planted path misses | SI1, `make si-timing-eco` |
| ECO size | plan: at most 200 added, 50 resized, 40 / 30 moved, 500 / 400 rerouted | partition 155, 39, 24, 325; top 177, 39, 19, 364; logic, pins and outline unchanged | WE2, TE3 |
| Die | under 7 mm2, 1.5:1 to 1.7:1 | 3,416.16 x 2,048.76 um = 6,998,892 um2, 1.667:1 | TE3 |
| Shapes, keep-out | inside the outline; nothing below TopMetal2 in the keep-out | none past either outline; none in the keep-out | `make outline-gds keep-out-gds` |
| Setup, 7.81 ns | >= 0, every corner | partition +0.352 ns; top +0.398 ns | WE2, TE3 |
| Hold | >= 0, every corner | partition +0.092 ns; top +0.109 ns | WE2, TE3 |
| Timing with the metal fill | >= 0, both modes, slow and fast | worst +0.150 ns (partition and flat, func); sign-off cannot count fill | `make fill-timing` |
| Flat timing | met, every group within its budget | 0 misses; func setup +0.350 ns, hold +0.092 ns | `make flat-timing` |
| Frame cycles | at most 16,384 | 16,119 | TE3 |
| Bench, gate level | every word equal | 20 of 20 gate-level runs at each level | WE2, TE3 |
| Coverage | 90% lines and branches | top 99.5% / 98.3%; partition 100% / 99.0% | TE3, WE2 |
| Mutants | 85% (control 70%) | top 28 of 30, 19 of 20; partition 28 of 30, 17 of 20 | TE3, WE2 |
| Equivalence | routed netlists equal to the RTL | both proved (a NAND made a NOR fails) | `make eq-part-final eq-top-final` |
| Cells, SRAMs | plan about 109,000; 20 SRAMs | 109,034 synthesized (4 x 19,157 + 32,406); 20 | TE3, WE2 |
| Partition | 63% at start; project: at most 70% routed | 62.5%; 69.97% | `make check-final` |
| Top regions | at most 70% | column 67.4%, band 69.7%, pocket 67.6%, acquisition fence 69.6% | `make check-final` |
| Band load, insertion delay | within the band's tracks; at most 5.1 ns | 49.9% at the worst cut; 3.500 ns (partitions), 3.239 ns (top) | `make band-load insertion-delay` |
| Scan chains | every chain shifts | 2 of 2 partition, 10 of 10 top | `make scan-flush-part scan-flush-top` |
| Four-state reset | no control output unknown after reset | RTL and both ECO netlists: 416 checks, none unknown | `make xcheck xcheck-netlist` |
| IR drop | partition 2.0%, top 1.0% | 0.087%; 0.130% | WE2, TE3 |
| Power (workload, typical) | - | 130.9 mW, partitions 22.10 mW each | TE3, WE2 |
| Routing | 0 router violations | 0 at both levels | X2 |
| CI | `.ci/run` within 30 minutes | 633 s (`make test` 630 s, two sets side by side) | dry run of 9fba656 |

## Release 1.4

Against 1.3, release 1.4 changes no layout and no view (`doc/integration.rst`, section 10.1):

- Timing with crosstalk delay (`make si-timing`, specification section 11): sign-off's
  parasitics with each coupling counted twice late and at none early, weighted by the slews of
  the net and its neighbour, the coupled share from the router's extraction; the partition, the
  top and both flat, both modes, slow and fast. It misses on these layouts (SI1, `runs/runs.rst`
  section 18, design review R28): 83% of the wire capacitance is coupling, and the data nets'
  part needs lower loads or stronger drivers on most nets, a rule of the base flow and a rebuild;
  the router's repair at the late load changed no cell.
- The layout scripts keep to OpenROAD's commands; the router's own options and commands are in
  `tools/`, and the DEFs are byte-equal (`runs/runs.rst`, section 19). CI runs its tests side by
  side: `.ci/run` took 633 s in the dry run of 9fba656, where `make test` took 2,031 s at 1.3.
- Open: timing with crosstalk; sign-off's extraction does not count the fill nor the couplings;
  the listed mutant survivors and the drift bias on weak textures (`runs/mutants.rst`).

## Releases

- 1.0: commit d9eea3a (top not signed off: die 7.12 mm2)
- 1.1: commit f9878fd (P19, no metal fill)
- 1.2: commit d5ecdec (P22); 794f384 (P21) was a first 1.2 whose release run failed
- 1.3: commit 383fcac (P22 with the crosstalk ECO X2)
- 1.4: commit 399caed (1.3's layouts; timing with crosstalk measured, missed)

## Test command and tools

    make test

CI (`.ci/run`) installs what it needs and calls `make test` on a clean checkout, which runs its
tests as two sets side by side (`test-sim`, `test-layout`); it builds and checks release 1.2's flow and
leaves the crosstalk ECO to `make signoff`, which runs both levels' whole sign-off, builds the ECO
(`make xtalk-views`; its stage is named `xtalk`, apart from the base flow's post-tree repair `eco`
and post-route repair `eco_route`), signs off its layouts and runs the project's own checks on them.
In `test-layout`, `make layout-gate` fails when a level's stage `final` has setup or hold slack under
0 in either mode, a router violation or an unrouted net (figures in `build/LEVEL/final.gate.txt`) that
`signoff/pending` does not list, with its figure, in a row `LEVEL:layout-gate:ITEM`; `make
layout-gate-cases` shows it fail on the bad inputs of `tests/cases/layout_gate`.
`make handoff` collects the ECO's hand-off views (`doc/integration.rst`); after `make signoff`,
`make si-timing-eco` times the ECO's layouts with crosstalk delay (a listed miss). The project needs the
machine's `signoff` command, its sign-off (only SIGNOFF PASS is signed off); the other tools are in
`tools/README.rst`, and the IHP SG13G2 kit is read where it is installed (`$PDK_ROOT`).
