# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, as
four hardened partitions `fie_part` (five SRAMs each) and the top level `fie_top`.

![Routed top, stage final of dace8bb](runs/fie_top_route.png)

The specification is `doc/plan.rst`, the ports, packets and ordering rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the budget record of the
partition's ports is `doc/budgets.rst`. The run records are in `runs/runs.rst`,
`runs/signoff_part.rst`, `runs/signoff_top.rst` and `runs/mutants.rst`; the layout pictures of
both levels are under `runs/`.

## Status

Both levels are routed, streamed and signed off: the partition `fie_part` by run W4 (SIGNOFF
PASS, 28 checks, on c86c0ef) and the top `fie_top` by run T3 (SIGNOFF PASS, 30 checks, on
73090a4), each with `--record` into `runs/signoff.csv`. Two of the requirements' targets are
missed: the die is 8.69 mm2 against 7 mm2, and the design has 174,342 cells against about
124,000 (`signoff/pending`, and "What is open" below).

**RTL freeze.** The RTL under `rtl/` is frozen as of commit ab80692, the last commit that
changed it, which both signed-off layouts were built from. A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit message.

Run names refer to `runs/runs.rst` (S, P), `runs/signoff_part.rst` (W), `runs/signoff_top.rst`
(T), `runs/mutants.rst` (M) and `doc/budgets.rst` (F). "bench" is the full-chip bench under
`signoff run --only design,bench`; the make targets named are those of the Makefile.

## Targets and measured results

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks | c86c0ef, W4 |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | 73090a4, T3 |
| Core clock, 7.81 ns, setup | slack >= 0 at every corner | partition +0.122 ns (slow); top +0.205 slow, +1.506 typical, +2.246 fast | c86c0ef W4; 73090a4 T3 |
| Hold, both modes | slack >= 0 at every corner | partition +0.006 ns; top func +0.131 ns (fast), shift +0.131 ns (fast), +0.376 ns (slow) | c86c0ef W4; 73090a4 T3 |
| Shift clock, 50 ns | slack >= 0 | top setup +4.974 ns (slow) | 73090a4, T3 |
| Flat timing, both levels | met in both modes at slow and fast | func setup +0.120 ns, hold +0.076 ns; shift setup +4.974 ns, hold +0.076 ns; every port group met | layout of dace8bb, F1 (`make flat-timing`) |
| Frame cycles (SPC = 2) | at most 8,192 | 8,176 | 73090a4, T3 bench |
| Bench against the model | every word equal | 10 of 10 runs at both levels; gate-level 20 of 20 at each level | 73090a4, T3; c86c0ef, W4 |
| Coverage | 90% of lines and branches | top 99.6% and 98.4%; partition 100% and 97.8% | 73090a4 T3; c86c0ef W4 |
| Mutants | 85% (control 70%) | top 26 of 30 (86.7%), control 18 of 20 (90%); partition 100% and 100% of its draw | 73090a4 T3 and M5; c86c0ef W4 |
| Cells | about 124,000 | 174,342 synthesized (4 x 32,385 + 44,802); 168,554 logic cells at all levels as sign-off counts them (missed) | 73090a4, T3 |
| SRAMs | 20 | 20 (five in each partition) | 73090a4, T3 |
| Die | under 7 mm2 | 3,560.16 x 2,441.88 um, 8.69 mm2 (missed) | 73090a4, T3 |
| Aspect ratio | about 1.6:1 (1.5:1 to 1.7:1) | 3,560.16 / 2,441.88 = 1.46:1 (missed) | 73090a4, T3 |
| Partition outline | about 1.45 mm2 | 1,480 x 1,175.58 um, 1.74 mm2 | c86c0ef, W4 |
| Partition utilization | 63% at the start, at most 70% routed | 62.6% at the start; 68.8% routed | a38360b P4; dace8bb `make check-final` |
| Top regions | at most 70% cell area | 50.1% to 65.6% routed; fences up to 61.6% | dace8bb, `make check-final` |
| Plain channels | at most 40 um wide | none: every channel holds cells | dace8bb, `make check-final` |
| Insertion delay | at most 5.1 ns, slow corner | latest sink 3.471 ns (top), 3.43 ns in the partitions; SRAM clock pins by 3.08 ns | layout of dace8bb, `make insertion-delay` |
| North column load | nets under the column's tracks | 70.4% of usable tracks at the worst cut | dace8bb, `make column-load` |
| Scan chains | every chain shifts on the routed netlists | 2 of 2 partition chains, 10 of 10 top chains | dace8bb, `make scan-flush-part scan-flush-top` |
| Static IR drop | 3% per rail (partition 2.0%, top 1.0%) | partition 0.075%; top 0.159% | c86c0ef W4; 73090a4 T3 |
| Power (workload, typical) | - | 166.2 mW, of which the partitions 110.7 mW | 73090a4, T3 |
| Top routing | 0 overflow, 0 router violations | 0 and 0 at the route stage; 0 router violations after the stage `final` | dace8bb, route and final stages |

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its self-test, the RTL of
every unit at full size, the full-chip bench (ten runs, all matching the model), the
constraints of both modes, synthesis, placement, clock trees, routing and GDS of both levels,
the shift-mode hold repair of the routed top (stage `final`), the whole sign-off of both levels,
flat timing of both levels and the budget record's first column, the insertion-delay,
utilization, channel, column-load and scan-flush measurements (each seen to fail on a bad
input), the equivalence of each level's netlist with the RTL, coverage and mutants of both
levels, and the RTL freeze.

Open:

- The die is 8.69 mm2 against the limit of 7 mm2, and the design has 174,342 cells against
  the estimate of about 124,000 (`signoff/pending`). The bit-exact 16-bit FFT alone takes about
  24,000 cells a partition against the plan's half of 24,000, and the four partitions at 63%
  starting utilization take 6.96 mm2. The limit needs about 24,000 cells a partition
  (`runs/runs.rst`, section 7).
- The budget record has its "before" column only; the partition's budgets are not yet set from
  the flat run (`doc/budgets.rst`).
- `SPC` = 1 is not built (the RTL is written for 2 samples a cycle).

Checks that were left out or are partial:

- The kit's extra DRC rules are not run at the top (`[decks] extra_rules = false`): they run
  on one core and passed the time-out of run T1 on this die. Sign-off leaves them out of a
  release of over 10,000 cells too. The partition's runs include them.
- The kit's density rules are not checked at either level (`[decks] density` is not set): the
  layouts have no metal fill yet.
- Sign-off times the partition inside the top by its Liberty views, not flat; the flat timing
  of `doc/budgets.rst` is the project's own check of the boundary.
- Sign-off's rtl check rests 389 of 22,334 compare points of the top on 20,000 random cycles
  rather than a proof; the flow's equivalence check (`make eq-top`) proves the placed netlist
  (before routing and the stage `final`), and sign-off's equiv check passes on the routed one.

Known weaknesses:

- The drift measured on weakly textured scenes is biased towards zero: each 2D transform scales
  by 1/4,096 and rounds, which leaves smooth textures near one LSB in many bins. The model's
  self-test measures 0.10 pixel of error at 0.35 cycles a pixel of texture and up to 0.58 pixel
  at 0.2. Drifts near 30 pixels on both axes at once are not measured correctly with any window
  tried; the self-test covers large drifts on one axis only.
- The frame takes 8,176 of its 8,192 cycles, 16 cycles of margin.
- Four mutants of the full-chip bench survive at the top (T3), each with its reason in
  `runs/mutants.rst`; the partition's draw in W4 had no survivor, while the earlier draw of M3
  left five, listed there.
- Each partition's `sts_busy` output is read in the top only by an assertion of the frame
  sequencer, so its register drives no logic there.
- `test_mode` reaches each partition's reset by two paths (the top's reset wrapper and the
  partition's own), and the acquisition side's clears come from two reset synchronizers that can
  switch together; both were reported by the equivalence check's reference writer and are not
  changed.
- The shift-mode hold repair on the routed top added 1,223 cells, mostly hold buffers on the
  scan-enable tree and scan paths; shift mode has +0.376 ns of hold at the slow corner.

## Test command

    make test

It runs the model's self-test, the lock check, the design and bench checks of both levels, the
four-state reset check, synthesis, placement and the early sign-off of each level, the
equivalence check of each level's placed netlist against the RTL, the floorplan and scan target
check, routing and GDS of both levels (with the top's stage `final`), the scan flush of every
chain on both routed netlists and its fault runs, the north column load, the routed
utilization check, then coverage and mutants of both levels. `make signoff` runs the whole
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
