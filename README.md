# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, at
one sample a cycle, as four hardened partitions `fie_part` (one abstract placed four ways, five
SRAMs each) and the top level `fie_top`.

![Routed top, release 1.3 (crosstalk ECO X2 on layout P22)](runs/fie_top_small.png)

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`,
`doc/budgets.rst`, `doc/integration.rst`, `doc/releases.rst` (1.0 to 1.2); run records in
`runs/`.

## Targets and measured results at release 1.3

Release 1.3 is commit 383fcac: release 1.2's layouts (P22) with a crosstalk ECO at both levels
(X2, `runs/runs.rst`, section 17). Its release run, `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8` on a clean clone (built at 1c77de2, whose flow 383fcac keeps; 68 minutes), gave SIGNOFF PASS for each
level's base configuration (W19, 29 checks; T18, 31) and ECO configuration (WE3, 31; TE4, 32) and
passed every project check on the ECO's layouts, with the figures of WE2 and TE3 on the working
build and byte-equal DEFs. Commit 1b85e9f added the netlist four-state check, run on the same
clone. The figures below are of the ECO's layouts; the project's checks name their make target.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, base and ECO | SIGNOFF PASS, release bars | partition 29 and 31 checks; top 31 and 32 checks | W19, WE3; T18, TE4 |
| Crosstalk glitch | every quiet net under 0.40 of the supply, slow and fast | worst 0.374 (partition), 0.335 (top); release 1.2: 0.700, 0.682 | `make glitch` |
| Router's warning | no reset net that neighbours could flip | none at either level (release 1.2: 6 and 5 nets) | `make tool-noise` |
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

## Release 1.3

Against 1.2, release 1.3 changes the routed layouts of both levels by an ECO (`eco/`) on release
1.2's databases, which the base flow still builds unchanged:

- A glitch measure of every net ahead of a reset, clock or scan-enable pin, with its threshold
  from the kit's noise margins (specification, section 10). It flagged 24 partition nets and 19
  top nets of release 1.2, every net that the layout tool warns of among them.
- The ECO splits tie cells' nets into reset pins, strengthens and splits the reset and
  scan-enable trees, spaces clock nets and puts repeaters on the two longest, then runs the
  base flow's functional repair round; metal alone did not cure the nets (run X1).
- Views: GDS, netlists and SPEF change; the partition's Liberty views change by up to 0.15 ns;
  pins, outlines, LEF abstracts and constraints do not (`doc/integration.rst`, section 10).
- Closed: the router's warning of reset nets that switching neighbours could flip.
- Open: sign-off's extraction does not count the fill nor the couplings, which the measure takes
  from the layout tool's extraction; the listed mutant survivors and the drift bias on weak textures
  (`runs/mutants.rst`); CI's `make test` near 30 minutes (cut to 705 s in 0691d54's dry run).

## Releases

- 1.0: commit d9eea3a (top not signed off: die 7.12 mm2)
- 1.1: commit f9878fd (P19, no metal fill)
- 1.2: commit d5ecdec (P22); 794f384 (P21) was a first 1.2 whose release run failed
- 1.3: commit 383fcac (P22 with the crosstalk ECO X2)

## Test command and tools

    make test

CI (`.ci/run`) installs what it needs and, on a clean checkout, runs `make test` as two sets side by
side, `make -j 3 test-sim` and `make -j 2 test-layout`; it builds and checks release 1.2's flow and
leaves the crosstalk ECO to `make signoff`, which runs both levels' whole sign-off, builds the ECO
(`make xtalk-views`; its stage is named `xtalk`, apart from the base flow's post-tree repair `eco`
and post-route repair `eco_route`), signs off its layouts and runs the project's own checks on them.
`make handoff` collects the ECO's hand-off views (`doc/integration.rst`). The project needs the
machine's `signoff` command, its sign-off (only SIGNOFF PASS is signed off); the other tools are in
`tools/README.rst`, and the IHP SG13G2 kit is read where it is installed (`$PDK_ROOT`).
