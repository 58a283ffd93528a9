# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, at
one sample a cycle, as four hardened partitions `fie_part` (one abstract placed four ways, five
SRAMs each) and the top level `fie_top`.

![Routed top, release 1.5 (crosstalk ECO X5 on layout P23)](runs/fie_top_small.png)

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`,
`doc/budgets.rst`, `doc/integration.rst`, `doc/releases.rst` (1.0 to 1.4); run records in
`runs/`.

## Targets and measured results at release 1.5

Release 1.5 is commit 316f8a8: the RTL corrected in three places (design review R29 to R31), the
top laid out again (P23, on P22's partition), the crosstalk ECO on both (X5) and a layout gate in
CI. Its release run, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` on a clean clone of
316f8a8 (92 minutes, exit status 0), gave SIGNOFF PASS for each level's base configuration (W24,
29 checks; T23, 31) and ECO configuration (WE9, 31; TE12, 32), with `record` passed and the DEFs
byte-equal to the working build's, and every project check passed on the ECO's layouts, the
glitch measure included. The figures below are of the ECO's layouts, from that run unless the row
names another; the project's checks name their make target.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, base and ECO | SIGNOFF PASS, release bars | partition 29 and 31 checks; top 31 and 32 checks, release bars | W24, WE9; T23, TE12 |
| Layout gate (CI) | setup and hold >= 0 in both modes, no router violation, no unrouted net at each level's stage final | partition +0.392 / +0.102 ns, top +0.473 / +0.150 ns (setup / hold, flow's extraction); 0 and 0 at both; the ECO's layouts: partition +0.393 / +0.102 ns, top +0.470 / +0.138 ns | `make layout-gate` |
| Crosstalk glitch | every quiet net under 0.40 of the supply, slow and fast | met: worst partition 0.350 slow, 0.384 fast; top 0.359 slow, 0.369 fast; none of the 2,555 and 4,151 judged nets over 0.40 | `make glitch` on WE9's and TE12's parasitics |
| Router's warning | no reset net that neighbours could flip | none at either level | `make tool-noise` |
| Timing with crosstalk | setup and hold >= 0, both modes, slow and fast; port groups within budget | **missed** (listed): flat setup -3.155 ns, hold -0.779 ns (slow, shift mode), -0.268 ns (fast), each no worse than at the first 1.5 commit (X3: -3.487, -0.787, -0.269); clock nets' coupling alone: hold -0.206 ns; the planted path misses | `make si-timing-eco` on X5 (the release run's clone, WE9's and TE12's parasitics; byte-equal to the working build's records, `runs/eco/`) |
| ECO size | plan for 1.5: at most 200 added; partition 50 resized, 40 moved, 700 rerouted; top 70, 60, 900 | partition 139, 20, 12, 295; top 122, 38, 24, 652; logic, pins and outline unchanged; release 1.3's plan (400 rerouted at the top) missed | WE9, TE12 |
| Die | under 7 mm2, 1.5:1 to 1.7:1 | 3,416.16 x 2,048.76 um = 6,998,892 um2, 1.667:1 | TE12 |
| Shapes, keep-out | inside the outline; nothing below TopMetal2 in the keep-out | none past either outline; none in the keep-out | `make outline-gds keep-out-gds` |
| Setup, 7.81 ns | >= 0, every corner | partition +0.354 ns; top +0.369 ns | WE9, TE12 |
| Hold | >= 0, every corner | partition +0.092 ns; top +0.137 ns | WE9, TE12 |
| Timing with the metal fill | >= 0, both modes, slow and fast | with the fill, worst setup +0.156 ns, hold +0.082 ns (partition, flat); sign-off cannot count fill | `make fill-timing` |
| Flat timing | met, every group within its budget | 0 misses in both modes at slow and fast; func setup +0.354 ns, hold +0.079 ns | `make flat-timing` |
| Frame cycles | at most 16,384 | 16,119 | TE12 |
| Bench, gate level | every word equal | 20 of 20 runs in the partition, 24 of 24 at the top | WE9, TE12 |
| Coverage | 90% lines and branches | top 99.5% / 98.3%; partition 100% / 97.6% | TE12, WE9 |
| Mutants | 85% (control 70%) | top 28 of 30, 19 of 20; partition 26 of 30, 17 of 20 (`runs/mutants.rst`, section 11: three new survivors open) | TE12, WE9 |
| Equivalence | routed netlists equal to the RTL | both proved (a NAND made a NOR fails) | `make eq-part-final eq-top-final` |
| Cells, SRAMs | plan about 109,000; 20 SRAMs | 109,064 synthesized (4 x 19,157 + 32,436); 20 | TE12, WE9 |
| Partition | 63% at start; project: at most 70% routed | 62.5%; 69.9% (447,515 of 640,217 um2) | `make check-final` |
| Top regions | at most 70% | column 67.4%, band 69.7%, pocket 67.5%, acquisition fence 66.5% | `make check-final` |
| Band load, insertion delay | within the band's tracks; at most 5.1 ns | 42.6% at the worst cut; 3.393 ns (partitions), 3.217 ns (top) | `make band-load insertion-delay` |
| Scan chains | every chain shifts | 2 of 2 partition, 10 of 10 top | `make scan-flush-part scan-flush-top` |
| Four-state reset | no control output unknown after reset | RTL and both ECO netlists: 416 checks, none unknown | `make xcheck xcheck-netlist` |
| IR drop | partition 2.0%, top 1.0% | 0.087%; 0.146% | WE9, TE12 |
| Power (workload, typical) | - | 130.3 mW, partitions 22.09 mW each | TE12, WE9 |
| Routing | 0 router violations | 0 at both levels | X5 |
| CI | `.ci/run` within 30 minutes | 677 s (`make test` 675 s) on a machine also running the release run | dry run of 316f8a8 |

## Release 1.5

Against 1.4, release 1.5 changes the RTL, the top's layout and both ECO layouts
(`doc/integration.rst`, section 10.2):

- A word taken at the acquisition port just before `acq_rst_n` now reaches the FIFO, and the
  link reset reaches the registers behind the port only through a synchronizer (R29); a readout
  starts only when the output FIFO has room for its header (R30); whitening gives no weight to a
  cross-power at the transforms' rounding, max(abs(Pr), abs(Pi)) <= 2 (R31, specification
  section 2.4). Each has a test that fails on release 1.4's RTL: the top-control unit test, the
  bench run `full_fifo` and the unit test `outroom`, the bench run `band_limited`. Every expected
  output was regenerated from the corrected model, with no input changed.
- The partition's netlist is unchanged, so its base layout is P22's; the top is laid out again
  (P23). The crosstalk ECO needed new rules to converge on P23 (no new cell over a macro, size
  16, double spacing, up to 16 rounds; `runs/runs.rst`, section 20), and its size exceeds
  release 1.3's plan, which the specification now states (section 10.6).
- The ECO's glitch measure reads each net's wire path and capacitance as sign-off extracts them
  (the technology LEF's via resistances, each corner's capacitance) and each corner's aggressor
  edges (`runs/runs.rst`, section 22). With the databases' via values it had read a reset net of
  the first release commit's ECO (X3) at 0.30 of the supply where sign-off's parasitics give
  0.434; on X4 and X5 every quiet net is under 0.40.
- X4 took the flat setup with crosstalk 0.078 ns below X3's: its new wires ran beside the worst
  path, whose buffer of size 1 drove 0.17 pF at the top. In X5 a last session of the ECO gives
  that driver a size of 4 and its net double spacing (`runs/runs.rst`, section 24): the setup is
  -3.155 ns, and hold is no worse than on X3.
- CI's layout chain fails on negative setup or hold slack in either mode, a router violation or
  an unrouted net at either level unless `signoff/pending` lists it with its figure (`make
  layout-gate`, checked on ten bad cases by `make layout-gate-cases`).
- The interface states where a configuration header waits and nine outcomes at the ports that
  it left open.
- Open: timing with crosstalk (flat setup -3.155 ns, hold -0.779 and -0.268 ns); sign-off's
  extraction does not count the fill nor the couplings; the listed mutant survivors; the drift on weak textures (`runs/mutants.rst`, section 10: clean
  scenes are exact with the flat window, but texture up to 0.1 cycles a pixel under 100 to 300
  LSB rms of noise still reads about zero drift, and up to 2.5 pixels off with the Hann window);
  an `acq_rst_n` pulse of about 100 ps can discard the first packet after it (design review,
  C2).

## Releases

- 1.0: commit d9eea3a (top not signed off: die 7.12 mm2)
- 1.1: commit f9878fd (P19, no metal fill)
- 1.2: commit d5ecdec (P22); 794f384 (P21) was a first 1.2 whose release run failed
- 1.3: commit 383fcac (P22 with the crosstalk ECO X2)
- 1.4: commit 399caed (1.3's layouts; timing with crosstalk measured, missed)
- 1.5: commit 316f8a8 (RTL corrected; P23 with the crosstalk ECO X5); 5dcb9b9 (X3) was a first 1.5
  whose glitch measure missed at the top's fast corner, and 466beca (X4) a second whose timing
  with crosstalk was 0.078 ns worse than the first's

## Test command and tools

    make test

CI (`.ci/run`) installs what it needs and calls `make test` on a clean checkout, which runs its
tests as two sets side by side (`test-sim`, `test-layout`); it builds and checks the base flow and
leaves the crosstalk ECO to `make signoff`, which runs both levels' whole sign-off, builds the ECO
(`make xtalk-views`; its stage is named `xtalk`, apart from the base flow's post-tree repair `eco`
and post-route repair `eco_route`), signs off its layouts and runs the project's own checks and the
layout gate on them.
In `test-layout`, `make layout-gate` fails when a level's stage `final` has setup or hold slack under
0 in either mode, a router violation or an unrouted net (figures in `build/LEVEL/final.gate.txt`) that
`signoff/pending` does not list, with its figure, in a row `LEVEL:layout-gate:ITEM`; `make
layout-gate-cases` shows it fail on the bad inputs of `tests/cases/layout_gate`.
`make handoff` collects the ECO's hand-off views (`doc/integration.rst`); after `make signoff`,
`make si-timing-eco` times the ECO's layouts with crosstalk delay (a listed miss). The project needs the
machine's `signoff` command, its sign-off (only SIGNOFF PASS is signed off); the other tools are in
`tools/README.rst`, and the IHP SG13G2 kit is read where it is installed (`$PDK_ROOT`).
