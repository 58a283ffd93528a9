# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, at
one sample a cycle, as four hardened partitions `fie_part` (one abstract placed four ways, five
SRAMs each) and the top level `fie_top`.

![Routed top, release 1.2 (layout P22)](runs/fie_top_small.png)

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`,
`doc/budgets.rst`, `doc/integration.rst`, `doc/releases.rst` (1.0, 1.1, a first 1.2); run
records in `runs/`.

## Targets and measured results at release 1.2

Release 1.2 is commit d5ecdec, layout P22 (`runs/runs.rst`, section 16). Its release run,
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` on a clean checkout of d5ecdec (40.4
minutes), gave SIGNOFF PASS at both levels (W18, 29 checks; T17, 31 checks) and passed every
project check, with the same figures as W17 and T16 on the working build and byte-equal DEFs;
the figures below name those runs, and the project's checks their make target.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks | W18 (W17) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks, die and frame goals and density met | T17 (T16) |
| Die | under 7 mm2, 1.5:1 to 1.7:1 | 3,416.16 x 2,048.76 um = 6,998,892 um2, 1.667:1 | T16 |
| Shapes inside the outline | every layer, both GDS files | none past either outline (P20: 16 and 17 layers past, up to 0.63 um) | `make outline-gds` |
| Keep-out | no cells, nothing below TopMetal2 | none in the database or the GDS | `make check-final keep-out-gds` |
| Setup, 7.81 ns | >= 0, every corner | partition +0.353 ns; top +0.330 ns (`pix_data` into `u_part0`) | W17, T16 |
| Hold | >= 0, every corner | partition +0.092 ns; top +0.136 ns | W17, T16 |
| Timing with the metal fill | >= 0, both modes, slow and fast | worst +0.154 ns (partition and flat, func); top +0.157 ns; sign-off cannot count fill | `make fill-timing` |
| Flat timing | met, every group within its budget | 0 misses; func setup +0.352 ns, hold +0.092 ns | `make flat-timing` |
| Frame cycles | at most 16,384 | 16,119 | T16 |
| Bench, gate level | every word equal | 20 of 20 gate-level runs at each level | W17, T16 |
| Coverage | 90% lines and branches | top 99.5% / 98.3%; partition 100% / 97.6% | T16, W17 |
| Mutants | 85% (control 70%) | top 28 of 30, 19 of 20; partition 28 of 30, 17 of 20 | T16, W17 |
| Equivalence | routed netlists equal to the RTL | both proved (a NAND made a NOR fails) | `make eq-part-final eq-top-final` |
| Cells, SRAMs | plan about 109,000; 20 SRAMs | 109,034 (4 x 19,157 + 32,406); 20 | T16, W17 |
| Partition | 63% at start; project: at most 70% routed | 62.5%; 69.5% | `make check-final` |
| Top regions | at most 70% | column 67.2%, band 69.0%, pocket 67.6% | `make check-final` |
| Band load, insertion delay | within the band's tracks; at most 5.1 ns | 49.3% at the worst cut; 3.473 ns (partitions), 3.284 ns (top) | `make band-load insertion-delay` |
| Scan chains | every chain shifts | 2 of 2 partition, 10 of 10 top | `make scan-flush-part scan-flush-top` |
| IR drop | partition 2.0%, top 1.0% | 0.087%; 0.130% | W17, T16 |
| Power (workload, typical) | - | 130.8 mW, partitions 22.09 mW each | T16, W17 |
| Routing | no place over, 0 router violations | 0 and 0 at both levels | P22 |

## Release 1.2

Against 1.1, release 1.2 changes the layouts (P20 to P22, `runs/runs.rst`, sections 14 to 16)
and one RTL detail:

- Every shape lies inside its level's outline; metal fill at both levels with the density rules
  met over the die, and its effect on timing measured (`make fill-timing`), every slack >= 0.
- The FFT delay lines' valid bits are a packed vector, so that sign-off's register check reads
  them as synthesis names them (function unchanged, proved; `doc/design_review.rst`, C1).
- The SRAMs' tie cells are shared by neighbouring pins (partition 70.5% to 69.5% routed), and a
  last functional setup round follows the shift-mode repair.
- Closed: the keep-out in the GDS, shapes past the edges, the fill's timing, the register
  check's `tool:` row, the partition's routed utilization; `signoff/pending` is empty.
- Open: sign-off's extraction does not count the fill; the layout tool warns of reset nets
  that switching neighbours could flip (`RSZ-9971`, no glitch analysis run); the listed mutant
  survivors and the drift bias on weak textures (`doc/releases.rst`, `runs/mutants.rst`);
  CI's `make test` took 1,997 s beside the release run, against about 30 minutes.

## Releases

- 1.0: commit d9eea3a (top not signed off: die 7.12 mm2)
- 1.1: commit f9878fd (P19, no metal fill)
- 1.2: commit d5ecdec (P22); 794f384 (P21) was a first 1.2 whose release run failed

## Test command and tools

    make test

CI (`.ci/run`) installs what it needs and calls `make test` on a clean checkout. `make signoff`
runs both levels' whole sign-off, then the project's own checks; `make handoff` collects the
hand-off views (`doc/integration.rst`). The project needs the machine's `signoff` command, its
sign-off (only SIGNOFF PASS is signed off); the other tools are in `tools/README.rst`, and the
IHP SG13G2 kit is read where it is installed (`$PDK_ROOT`).
