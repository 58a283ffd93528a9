# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, as
four hardened partitions `fie_part` (five SRAMs each) and the top level `fie_top`.

![Routed top at SPC = 1, stage final of caf175c](runs/fie_top_route.png)

The specification is `doc/plan.rst`, the ports, packets and ordering rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, the budget record of the
partition's ports is `doc/budgets.rst`, and the integration notes are `doc/integration.rst`.
The run records are in `runs/runs.rst`,
`runs/signoff_part.rst`, `runs/signoff_top.rst` and `runs/mutants.rst`, the unit breakdown and
area budget in `runs/breakdown_spc2.txt` and `runs/budget_spc1.rst`; the layout pictures of
both levels are under `runs/`.

## Status

The design is built at one sample a cycle (`SPC` = 1 in `rtl/fie_pkg.sv`): a trade of the
planned rate for area, judged against the die limit, with the arithmetic and the model's
outputs unchanged. A frame takes 16,119 core cycles, so `acq_tready` holds the acquisition
stream to about half of its 62.5 Mpixel/s peak. `SPC` = 2 stays a setting of the RTL
(`FIE_SPC=2`) that the full-chip bench passes in CI (8,176 cycles a frame); its layouts and
sign-off (W4, T3) are the figures before this change and stay in `runs/`.

The partition `fie_part` is signed off by run W5 (SIGNOFF PASS, 28 checks, on 33e3d4c). The top
`fie_top` is not signed off: run T4 (on bcf845a) passed 29 checks and ends OPEN, because the die
goal is missed and listed in `signoff/pending`. Both runs were recorded with `--record` into
`runs/signoff.csv`. The missed targets are the die (7.12 mm2 against 7 mm2, and 1.72:1 against
1.5:1 to 1.7:1), the cell count (109,226 against about 78,000 at `SPC` = 1) and the project's own
70% for the routed partition (71.0%); each stands in `signoff/pending` with its cause.

**RTL freeze.** The RTL under `rtl/` is frozen again as of commit f27f588, the last commit that
changed it, which both layouts were built from. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit message.

Run names refer to `runs/runs.rst` (S, P), `runs/signoff_part.rst` (W), `runs/signoff_top.rst`
(T), `runs/mutants.rst` (M) and `doc/budgets.rst` (F). "bench" is the full-chip bench under
`signoff run --only design,bench`; the make targets named are those of the Makefile.

## Targets and measured results

| Target | Requirement | Measured (SPC = 1) | Commit, run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks | 33e3d4c, W5 |
| Top sign-off | SIGNOFF PASS | OPEN: 29 checks passed, the die goal missed (listed) | bcf845a, T4 |
| Core clock, 7.81 ns, setup | slack >= 0 at every corner | partition +0.303 ns (slow); top +0.521 slow, +1.878 typical, +2.503 fast | 33e3d4c W5; bcf845a T4 |
| Hold, both modes | slack >= 0 at every corner | partition +0.081 ns (fast); top +0.131 ns (fast), +0.422 ns (slow) | 33e3d4c W5; bcf845a T4 |
| Shift clock, 50 ns | slack >= 0 | top setup +4.727 ns, partition +17.41 ns (slow) | bcf845a T4; 33e3d4c W5 |
| Flat timing, both levels | met in both modes at slow and fast | func setup +0.303 ns, hold +0.065 ns; shift setup +4.727 ns, hold +0.065 ns; every port group of every instance met | layout of caf175c, F2 (`make flat-timing`) |
| Frame cycles | at most 16,384 (SPC = 1) | 16,119 | bcf845a, T4 bench |
| Throughput | - | a frame every 125.9 us at 128 MHz, 32.5 Mpixel/s (about 52% of the 62.5 Mpixel/s input peak) | from the frame cycles of T4 |
| Bench against the model | every word equal | 10 of 10 runs at SPC = 1 at both levels, 3 runs at SPC = 2; gate-level 20 of 20 at each level | bcf845a T4; 33e3d4c W5 |
| Coverage | 90% of lines and branches | top 99.5% and 98.3%; partition 100% and 99.0% | bcf845a T4; 33e3d4c W5 |
| Mutants | 85% (control 70%) | top 28 of 30, control 19 of 20; partition 28 of 30, control 18 of 20 | bcf845a T4; 33e3d4c W5 |
| Cells | about 78,000 at SPC = 1 (124,000 at SPC = 2) | 109,226 synthesized (4 x 19,205 + 32,406), missed; 174,342 at SPC = 2 | caf175c, S2 and `make cells` |
| SRAMs | 20 | 20 (five in each partition) | bcf845a, T4 |
| Die | under 7 mm2 | 3,500.16 x 2,033.64 um, 7.12 mm2 (missed) | bcf845a, T4 |
| Aspect ratio | about 1.6:1 (1.5:1 to 1.7:1) | 3,500.16 / 2,033.64 = 1.72:1 (missed) | caf175c, `make check-floorplan` |
| Partition outline | about 1.45 mm2 | 1,480 x 963.90 um, 1.43 mm2 | 33e3d4c, W5 |
| Partition utilization | 63% at the start; project: at most 70% routed | 62.2% at the start; 71.0% routed (missed, listed) | caf175c, P7, `make check-final` |
| Top regions | at most 70% cell area | 51.5% to 62.5% placed, 54.8% to 64.9% routed | caf175c, `make check-floorplan check-final` |
| Plain channels | at most 40 um wide | none: every channel holds cells | caf175c, `make check-final` |
| Insertion delay | at most 5.1 ns, slow corner | latest sink 3.290 ns (partitions), 3.032 ns (top); SRAM clock pins by 2.93 ns | layout of caf175c, `make insertion-delay` |
| North column load | nets under the column's tracks | 80.8% of usable tracks at the worst cut | caf175c, `make column-load` |
| Scan chains | every chain shifts on the routed netlists | 2 of 2 partition chains, 10 of 10 top chains | caf175c, `make scan-flush-part scan-flush-top` |
| Static IR drop | 3% per rail (partition 2.0%, top 1.0%) | partition 0.066%; top 0.146% | 33e3d4c W5; bcf845a T4 |
| Power (workload, typical) | - | 129.3 mW, of which the partitions 86.0 mW | bcf845a, T4 |
| Top routing | 0 router violations | 4 places one track over the adjusted capacity after global routing, 0 router violations | caf175c, P10 |

## What is closed and what is open

Closed: the specification and interface at both settings of `SPC`, the bit-exact model, the RTL
of every unit at full size honouring `SPC` = 1 and 2 (a single-lane FFT, one whitening and one
shift lane serving each pair of partitions on alternate cycles), the full-chip bench at both
settings, the unit tests in CI (`make unit`), synthesis, placement, clock trees, routing, the
shift-mode hold stage `final` and GDS of both levels, the partition's sign-off, flat timing and
the budget record's "before" column at `SPC` = 1, the insertion-delay, utilization, channel,
column-load and scan-flush measurements (each seen to fail on a bad input), the equivalence of
each level's netlist with the RTL, coverage and mutants of both levels, the schedule-fault bit
that reads each partition's `sts_busy` (R21), the reset findings (R22), and the RTL freeze.

Open:

- The die is 7.12 mm2 against the limit of 7 mm2, at 1.72:1. With partitions of 1,480 x 963.90
  um the two limits together cap the die at about 3,450 um wide, so the north column at about
  190 um, and no layout that narrow routed: the global route ran about 100 places over at the
  column's mouth at 183 um, 42 with an abstract that frees TopMetal1 over the partitions, and 9
  to 76 at 206 um with a band of 24 rows (6.995 mm2). It routes at 240 um (`runs/runs.rst`,
  section 10). The top is therefore not signed off (T4 OPEN).
- The design has 109,226 cells against the requirements' figure of about 78,000 at `SPC` = 1.
  The SRAM-fed first FFT stage that would remove the 1,024-flop delay line does not fit the
  one-coefficient-a-sample beats (specification, section 4).
- The partition's cells take 71.0% of its rows after routing, over the project's 70%.
- The budget record has its "before" columns only; the partition's budgets are not yet set from
  the flat run, and no release has been made.

Checks that were left out or are partial:

- The kit's extra DRC rules are not run at the top (`[decks] extra_rules = false`): they run
  on one core and passed the time-out of run T1 on the larger die. The partition's runs include
  them.
- The kit's density rules are not checked at either level: the layouts have no metal fill.
- Sign-off times the partition inside the top by its Liberty views, not flat; the flat timing
  of `doc/budgets.rst` is the project's own check of the boundary.
- Sign-off's rtl check rests 188 of 19,061 compare points of the top, and the valid bits of the
  FFT's delay lines in the partition, on random cycles rather than a proof; the flow's
  equivalence check (`make eq-part eq-top`) proves each placed netlist equal to the RTL.
- The top's global route leaves up to 10 places one track over the adjusted capacity to the
  detailed router (4 in the committed layout); the router must end with none.
- The SPC = 2 extra bench runs at `FIE_SPC=2` in the bench and coverage checks only; the mutant
  check builds it on the SPC = 1 RTL.

Known weaknesses:

- The drift measured on weakly textured scenes is biased towards zero: each 2D transform scales
  by 1/4,096 and rounds, which leaves smooth textures near one LSB in many bins. The model's
  self-test measures 0.10 pixel of error at 0.35 cycles a pixel of texture and up to 0.58 pixel
  at 0.2. Drifts near 30 pixels on both axes at once are not measured correctly with any window
  tried; the self-test covers large drifts on one axis only.
- The frame takes 16,119 of its 16,384 cycles, 265 cycles of margin.
- Two mutants survive at each level (T4, W5), each with its reason in `runs/mutants.rst`.
- The top's placement is sensitive: one small RTL change moved its global route from 0 to 23
  places over at the same floorplan (`runs/runs.rst`, section 10).
- A repair buffer of the whitening lane sits in the result pocket, about 1.7 mm from its
  driver; the path meets timing.

## Test command

    make test

It runs the model's self-test, the lock check, the design and bench checks of both levels, the
four-state reset check, synthesis, placement and the early sign-off of each level, the
equivalence check of each level's placed netlist against the RTL, the floorplan and scan target
check, routing and GDS of both levels (with the top's stage `final`), the scan flush of every
chain on both routed netlists and its fault runs, the north column load, the routed
utilization check, the unit tests at both settings of `SPC` (`make unit`), then coverage and
mutants of both levels. `make signoff` runs the whole
sign-off of both levels, and `make flat-timing insertion-delay` the flat measurements after
it, outside CI. CI (`.ci/run`) calls `make test` on a clean checkout.

`make handoff` builds both levels where they are not built yet and collects the hand-off views
in `build/handoff/`, with `MANIFEST.txt` giving each file's size and MD5 sum. `fie_top/` holds
the engine's GDS, abstract LEF, routed netlist without physical cells (`fie_top.v`: no fill,
decap or antenna cells) and with them and their supply pins (`fie_top.physical.v`), SPEF at the
slow, typical and fast corners and the SDC of both modes; `fie_part/` holds the partition's
abstract LEF, Liberty views at the three corners, GDS, routed netlist and SDC; the budget record
lies beside them. The kit has one set of extraction rules, so the SPEF files differ in
capacitance only, 12% over the rules at the slow corner and 12% under at the fast one, as
sign-off times them; they include the antenna diodes and go with `fie_top.physical.v`. The SDC
files source the sign-off's `/opt/signoff/sdc.tcl` for the mean clock arrival.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. The IHP SG13G2 kit is read where it is
installed (`$PDK_ROOT`).
