# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, as
four hardened partitions `fie_part` (five SRAMs each) and the top level `fie_top`.

![Routed top, release 1.0 (d9eea3a)](runs/fie_top_route.png)

The specification is `doc/plan.rst`, the ports, packets and ordering rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, the budget record of the
partition's ports is `doc/budgets.rst` (with `runs/budgets.csv`), and the integration notes are
`doc/integration.rst`. The run records are in `runs/runs.rst`, `runs/signoff_part.rst`,
`runs/signoff_top.rst` and `runs/mutants.rst`, the unit breakdown and area budget in
`runs/breakdown_spc2.txt` and `runs/budget_spc1.rst`; the layout pictures of both levels are
under `runs/`.

## Release 1.0

Release 1.0 is commit d9eea3a. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it
built both levels from the committed files, ran `signoff run --release` at each level and then
the project's own checks. The verdicts (runs W7 and T6):

    SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL fie_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition is signed off with the release bars. The top is not: its only failed check is the
goal on the die, 7,118,065 um2 against at most 7,000,000, which stands in `signoff/pending` and
which a release does not allow. Both runs measured every recorded figure again with the value
that W6 and T5 recorded, and the project's own checks (flat timing F3, insertion delay, scan
flush, column load, routed fills) passed and wrote their records byte for byte as committed.
`make handoff` on the same checkout then collected the hand-off views (19 files, listed with
their MD5 sums in `build/handoff/MANIFEST.txt`). A first release run on dde0c4a gave the same
verdicts and the same views (the GDS files differ only in their dates; their geometry compares
equal), but `make test` failed on that commit: the scan flush's fault run changed a flop whose
data and scan inputs are the same net, so the fault changed nothing. d9eea3a fixes the fault
run, and CI's `make test` passes on it (2,152 s on a clean checkout with an empty HOME).

What 1.0 contains: the RTL of every unit at full size at one sample a cycle (`SPC` = 1, with
`SPC` = 2 kept as a setting the bench passes), the bit-exact model and its cases, the full-chip
bench, the partition `fie_part` routed and signed off with budgets set once from flat timing,
the top `fie_top` routed with the one partition abstract in all four places, the hand-off views
(`make handoff`), the budget record and the integration notes.

Closed in 1.0: the rebudget from flat timing (budgets before and after and flat slack per port
group and instance), the sign-off of both levels again with that one constraint set, flat timing
met in both modes at both corners, the partition's release, the hand-off views and notes.

Open in 1.0 (each in `signoff/pending` or below, with its cause): the die (7.12 mm2 against 7
mm2, 1.72:1 against 1.5:1 to 1.7:1), so the top is not signed off; the cell count (109,390
against about 78,000); the partition's routed utilization (70.9% against the project's 70%);
the pixel inputs of the north partitions over their new budget at the top (met by 3.80 ns flat);
both levels' density rules unchecked (no metal fill), and the kit's extra DRC rules, which a
release of over 10,000 cells leaves out, checked at the top by a run of their own (T7).

## Status

The design is built at one sample a cycle (`SPC` = 1 in `rtl/fie_pkg.sv`): a trade of the
planned rate for area, judged against the die limit, with the arithmetic and the model's
outputs unchanged. A frame takes 16,119 core cycles, so `acq_tready` holds the acquisition
stream to about half of its 62.5 Mpixel/s peak. `SPC` = 2 stays a setting of the RTL
(`FIE_SPC=2`) that the full-chip bench passes in CI (8,176 cycles a frame); its layouts and
sign-off (W4, T3) are the figures before this change and stay in `runs/`.

The partition's port budgets were set once from flat run F2, per port group: the worst time
used outside the four instances plus 0.5 ns (`constraints/fie_part/`, `doc/budgets.rst`,
section 5). Both levels were built again from them (P11, P12) and signed off (W6 SIGNOFF PASS,
T5 OPEN on the die goal alone, both recorded into `runs/signoff.csv`), and flat timing F3 met in
every mode and corner. The release runs W7 and T6 repeat them from a clean checkout.

**RTL freeze.** The RTL under `rtl/` is frozen as of commit f27f588, the last commit that
changed it, which both layouts were built from. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit message.

Run names refer to `runs/runs.rst` (S, P), `runs/signoff_part.rst` (W), `runs/signoff_top.rst`
(T), `runs/mutants.rst` (M) and `doc/budgets.rst` (F). "bench" is the full-chip bench under
`signoff run --only design,bench`; the make targets named are those of the Makefile.

## Targets and measured results

Release 1.0 (d9eea3a) builds the layouts of dbce4e0 unchanged (its later commits change the
bench's `core_reset` case, the scan flush's choice of the flop that its fault runs change, the
top's DRC setting and records only), so the figures of W6, T5 and F3 are those of the release;
W7 and T6 measured each recorded one again.

| Target | Requirement | Measured (SPC = 1) | Commit, run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks; with the release bars PASS, 29 checks | dbce4e0 W6; d9eea3a W7 |
| Top sign-off | SIGNOFF PASS | OPEN: 29 checks passed, the die goal missed (listed); release FAIL on that goal, 30 passed | dbce4e0 T5; d9eea3a T6 |
| Core clock, 7.81 ns, setup | slack >= 0 at every corner | partition +0.255 ns (slow); top +0.510 slow, +1.728 typical, +2.412 fast | dbce4e0 W6, T5 |
| Hold, both modes | slack >= 0 at every corner | partition +0.083 ns (fast); top +0.131 ns (fast), +0.422 ns (slow) | dbce4e0 W6, T5 |
| Shift clock, 50 ns | slack >= 0 | top setup +4.935 ns, partition +13.97 ns (slow) | dbce4e0 T5, W6 |
| Flat timing, both levels | met in both modes at slow and fast | func setup +0.255 ns, hold +0.081 ns; shift setup +4.935 ns, hold +0.081 ns; every port group of every instance met | layouts of dbce4e0, F3 (`make flat-timing`) |
| Port budgets | set once from the worst placed context, recorded before and after | set from F2 (worst outside + 0.5 ns); after F3 every group within its budget but `pix_*` of u_part2/u_part3 (2.769 ns against 2.4) | a49eb62; F2, F3, `runs/budgets.csv` |
| Frame cycles | at most 16,384 (SPC = 1) | 16,119 | dbce4e0, T5 bench |
| Throughput | - | a frame every 125.9 us at 128 MHz, 32.5 Mpixel/s (about 52% of the 62.5 Mpixel/s input peak) | from the frame cycles of T5 |
| Bench against the model | every word equal | 10 of 10 runs at SPC = 1 at both levels, 3 runs at SPC = 2; gate-level 20 of 20 at each level | d9eea3a W7, T6 |
| Coverage | 90% of lines and branches | top 99.5% and 98.3%; partition 100% and 99.0% (97.6% of branches by the design's bench alone) | dbce4e0 T5, W6; d9eea3a W7 |
| Mutants | 85% (control 70%) | top 28 of 30, control 19 of 20; partition 26 of 30 by the design's bench alone (28 with its own bench), control 18 of 20 | d9eea3a T6, W7; dbce4e0 W6 |
| Cells | about 78,000 at SPC = 1 (124,000 at SPC = 2) | 109,390 synthesized (4 x 19,246 + 32,406), missed; 174,342 at SPC = 2 | a49eb62, P11 and `make cells` |
| SRAMs | 20 | 20 (five in each partition) | dbce4e0, T5 |
| Die | under 7 mm2 | 3,500.16 x 2,033.64 um, 7.12 mm2 (missed) | dbce4e0 T5; d9eea3a T6 |
| Aspect ratio | about 1.6:1 (1.5:1 to 1.7:1) | 3,500.16 / 2,033.64 = 1.72:1 (missed) | dbce4e0, `make check-floorplan` |
| Partition outline | about 1.45 mm2 | 1,480 x 963.90 um, 1.43 mm2 | dbce4e0, W6 |
| Partition utilization | 63% at the start; project: at most 70% routed | 62.2% at the start; 70.9% routed (missed, listed) | a49eb62, P11, `make check-final` |
| Top regions | at most 70% cell area | 54.3% to 64.5% routed; the peak tracker's fence boxes 62.7% and 64.1% | dbce4e0, `make check-final` |
| Plain channels | at most 40 um wide | none: every channel holds cells | dbce4e0, `make check-final` |
| Insertion delay | at most 5.1 ns, slow corner | latest sink 2.990 ns (partitions), 3.065 ns (top); SRAM clock pins by 2.60 ns | layouts of dbce4e0, `make insertion-delay` |
| North column load | nets under the column's tracks | 64.8% of usable tracks at the worst cut | dbce4e0, `make column-load` |
| Scan chains | every chain shifts on the routed netlists | 2 of 2 partition chains, 10 of 10 top chains | dbce4e0 and d9eea3a, `make scan-flush-part scan-flush-top` |
| Static IR drop | 3% per rail (partition 2.0%, top 1.0%) | partition 0.076%; top 0.191% | dbce4e0 W6, T5 |
| Power (workload, typical) | - | 129.6 mW, of which the partitions 86.6 mW | dbce4e0, T5 |
| Top routing | 0 router violations | 1 place one track over the adjusted capacity after global routing, 0 router violations | dbce4e0, P12 |

## What is closed and what is open

Closed: the specification and interface at both settings of `SPC`, the bit-exact model, the RTL
of every unit at full size honouring `SPC` = 1 and 2 (a single-lane FFT, one whitening and one
shift lane serving each pair of partitions on alternate cycles), the full-chip bench at both
settings, the unit tests in CI (`make unit`), synthesis, placement, clock trees, routing, the
shift-mode hold stage `final` and GDS of both levels, the partition's sign-off (also with the
release bars), the rebudget from flat timing with its record, flat timing after it, the
insertion-delay, utilization, channel, column-load and scan-flush measurements (each seen to
fail on a bad input), the equivalence of each level's netlist with the RTL, coverage and mutants
of both levels, the hand-off views and integration notes, the schedule-fault bit that reads each
partition's `sts_busy` (R21), the reset findings (R22), and the RTL freeze.

Open:

- The die is 7.12 mm2 against the limit of 7 mm2, at 1.72:1. With partitions of 1,480 x 963.90
  um the two limits together cap the die at about 3,450 um wide, so the north column at about
  190 um, and no layout that narrow routed: the global route ran about 100 places over at the
  column's mouth at 183 um, 42 with an abstract that frees TopMetal1 over the partitions, and 9
  to 76 at 206 um with a band of 24 rows (6.995 mm2). It routes at 240 um (`runs/runs.rst`,
  section 10). The top is therefore not signed off (T5 OPEN, T6 FAIL at the release).
- The design has 109,390 cells against the requirements' figure of about 78,000 at `SPC` = 1.
  The SRAM-fed first FFT stage that would remove the 1,024-flop delay line does not fit the
  one-coefficient-a-sample beats (specification, section 4).
- The partition's cells take 70.9% of its rows after routing, over the project's 70%.
- In F3 the pixel inputs of `u_part2` and `u_part3` take 2.769 ns outside the partition against
  their new budget of 2.4 ns: the budgets bind the partition, and no constraint of the top holds
  its share to them. The paths meet by 3.80 ns; the budget was set once, as planned, and is not
  set again (`doc/budgets.rst`, section 5).

Checks that were left out or are partial:

- Sign-off leaves the kit's extra DRC rules out of any release of over 10,000 cells, so W7 and
  T6 ran without them. W6 includes them; at the top they were left out of T1 to T5 (they had
  run past the time-out of T1 on the 8.7 mm2 die) and are set again from d9eea3a on, and run
  T7 (`--only drc` on the release layouts) passed with them.
- The kit's density rules are not checked at either level: the layouts have no metal fill.
- Sign-off times the partition inside the top by its Liberty views, not flat; the flat timing
  of `doc/budgets.rst` is the project's own check of the boundary.
- Sign-off's rtl check rests 195 of 19,061 compare points of the top and 76 of 13,619 of the
  partition (T6, W7) on random cycles rather than a proof; the flow's equivalence check (`make
  eq-part eq-top`) proves each placed netlist equal to the RTL.
- The top's global route leaves up to 10 places one track over the adjusted capacity to the
  detailed router (1 in the committed layout); the router must end with none.
- The SPC = 2 extra bench runs at `FIE_SPC=2` in the bench and coverage checks only; the mutant
  check builds it on the SPC = 1 RTL, and a release counts neither it nor the partition's own
  bench.

Known weaknesses:

- The drift measured on weakly textured scenes is biased towards zero: each 2D transform scales
  by 1/4,096 and rounds, which leaves smooth textures near one LSB in many bins. The model's
  self-test measures 0.10 pixel of error at 0.35 cycles a pixel of texture and up to 0.58 pixel
  at 0.2. Drifts near 30 pixels on both axes at once are not measured correctly with any window
  tried; the self-test covers large drifts on one axis only.
- The frame takes 16,119 of its 16,384 cycles, 265 cycles of margin.
- Two mutants survive the top (T6) and four the partition's design bench (W7), each with its
  reason in `runs/mutants.rst`; 18 and 20 are caught by the partition's own bench only.
- The top's placement is sensitive: one small RTL change moved its global route from 0 to 23
  places over at the same floorplan, and the rebuilt partition's views from 4 to 126
  (`runs/runs.rst`, sections 10 and 12).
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
mutants of both levels. CI (`.ci/run`) calls `make test` on a clean checkout.

Outside CI, `make signoff` builds both levels, runs the whole sign-off of each (`-j 10`;
`SIGNOFF_FLAGS=--release` for the release bars) and then the project's own checks on the same
layouts: `make flat-timing insertion-delay scan-flush-part scan-flush-top column-load
check-final`. It runs every step and fails at the end if any failed; on a clean checkout it took
28 minutes (W7 and T6, at `SIGNOFF_CORES=8`). `make budget-record` writes `runs/budgets.csv`
from the committed table of flat run F2 and the latest `runs/flat_timing.csv`.

`make handoff` builds both levels where they are not built yet and collects the hand-off views
in `build/handoff/`, with `MANIFEST.txt` giving each file's size and MD5 sum. `fie_top/` holds
the engine's GDS, abstract LEF, routed netlist without physical cells (`fie_top.v`: no fill,
decap or antenna cells) and with them and their supply pins (`fie_top.physical.v`), SPEF at the
slow, typical and fast corners and the SDC of both modes; `fie_part/` holds the partition's
abstract LEF, Liberty views at the three corners (each written in a run of its own, with that
corner's Liberty alone loaded), GDS, routed netlist and SDC; the budget record (`budgets.rst`)
and the flat-timing table lie beside them, and `runs/budgets.csv` is in the repository. The kit
has one set of extraction rules, so the SPEF files differ in capacitance only, 12% over the
rules at the slow corner and 12% under at the fast one, as sign-off times them; they include the
antenna diodes and go with `fie_top.physical.v`. The SDC files source the sign-off's
`/opt/signoff/sdc.tcl` for the mean clock arrival.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. The IHP SG13G2 kit is read where it is
installed (`$PDK_ROOT`).
