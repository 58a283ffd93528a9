# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, at
one sample a cycle, as four hardened partitions `fie_part` (one abstract placed four ways, five
SRAMs each) and the top level `fie_top`.

![Routed top, release 1.2 (layout P21)](runs/fie_top_small.png)

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`,
`doc/budgets.rst`, `doc/integration.rst`, `doc/releases.rst` (1.0, 1.1); run records in `runs/`.

## Targets and measured results at release 1.2

Layout P21, commit 794f384. Every figure is of the release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 794f384: its sign-off runs are W16 and T14, and
its own checks are named by their make target.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | FAIL under the release bars: 28 checks pass; `rtl` fails on the `tool:` row of `signoff/pending` (below) | W16 |
| Top sign-off | SIGNOFF PASS | FAIL under the release bars: 29 checks pass, die and frame goals and density met; `levels` follows the partition's run, `record` held T12's figures (re-recorded in T15) | T14 |
| Die | under 7 mm2, 1.5:1 to 1.7:1 | 3,416.16 x 2,048.76 um = 6,998,892 um2, 1.667:1 | T14 |
| Shapes inside the outline | every layer, both GDS files | none past either outline (P20: 16 and 17 layers past, up to 0.63 um) | `make outline-gds` |
| Keep-out | no cells, nothing below TopMetal2 | none in the database or the GDS | `make check-final keep-out-gds` |
| Setup, 7.81 ns | >= 0, every corner | partition +0.282 ns; top +0.318 ns func, +0.299 ns shift (`scan_en` into `u_part1`) | W16, T14 |
| Hold | >= 0, every corner | partition +0.069 ns; top +0.125 ns | W16, T14 |
| Timing with the metal fill | >= 0, both modes, slow and fast | worst +0.040 ns (top, shift); partition +0.096 ns; flat +0.079 ns; sign-off cannot count fill | `make fill-timing` |
| Flat timing | met, every group within its budget | 0 misses; func setup +0.281 ns, hold +0.086 ns | `make flat-timing` |
| Frame cycles | at most 16,384 | 16,119 | T14 |
| Bench, gate level | every word equal | 10 of 10 runs; 20 of 20 gate-level runs at each level | W16, T14 |
| Coverage | 90% lines and branches | top 99.5% / 98.3%; partition 100% / 97.6% | T14, W16 |
| Mutants | 85% (control 70%) | top 28 of 30, 19 of 20; partition 26 of 30, 18 of 20 | T14, W16 |
| Equivalence | routed netlists equal to the RTL | both proved (a NAND made a NOR fails) | `make eq-part-final eq-top-final` |
| Cells, SRAMs | plan about 109,000; 20 SRAMs | 108,978 (4 x 19,143 + 32,406); 20 | T14, W16 |
| Partition | 63% at start; project: at most 70% routed | 62.5%; 70.5% (pending) | `make check-final` |
| Top regions | at most 70% | column 66.3%, band 69.0%, pocket 66.8% | `make check-final` |
| Band load, insertion delay | within the band's tracks; at most 5.1 ns | 50.2% at the worst cut; 3.669 ns (partitions), 3.597 ns (top) | `make band-load insertion-delay` |
| Scan chains | every chain shifts | 2 of 2 partition, 10 of 10 top | `make scan-flush-part scan-flush-top` |
| IR drop | partition 2.0%, top 1.0% | 0.092%; 0.120% | W16, T14 |
| Power (workload, typical) | - | 130.8 mW, partitions 22.16 mW each | T14, W16 |
| Routing | no place over, 0 router violations | 0 and 0 at both levels | P21 |

## Release 1.2

Release 1.2 keeps the RTL of 1.1 (frozen as of f27f588) and changes the layouts (P21,
`runs/runs.rst`, sections 14 and 15):

- Every shape lies inside its level's outline: the cores keep a row from the north and south
  edges (and the top's a site from the west and east); `make outline-gds` checks both GDS files.
- Metal fill at both levels, the kit's density rules met over the die; the fill's effect on
  timing is measured (`make fill-timing`) and the functional and shift repairs keep it in hand.
- Drivers held to 270 fF in both repair rounds; the window approaches two routing rows deep;
  the top's stages stamp the partition's views, so that a clean build gives this layout.
- Closed: the keep-out in the GDS, shapes past the edges, the fill's timing, the request for
  0.63 um round the block.
- Open (`signoff/pending`): sign-off's register check on the FFT delay lines' valid bits
  (`tool:`; `make eq-part` proves them), which leaves both release runs FAIL; the partition's
  routed utilization, 70.5% against 70%. Sign-off's extraction does not count the fill. CI's
  `make test` took 2,362 s beside the release run. Weaknesses of 1.1 stand
  (`doc/releases.rst`): the drift bias on weak textures, the listed mutant survivors.

## Releases

- 1.0: commit d9eea3a (top not signed off: die 7.12 mm2)
- 1.1: commit f9878fd (P19, no metal fill)
- 1.2: commit 794f384 (P21)

## Test command

    make test

CI (`.ci/run`) installs what it needs and calls `make test` on a clean checkout. `make signoff`
runs the whole sign-off of both levels, then the project's own checks; `make handoff` collects
the hand-off views (`doc/integration.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. The other tools and their versions are in `tools/README.rst`; the IHP SG13G2 kit is
read where it is installed (`$PDK_ROOT`).
