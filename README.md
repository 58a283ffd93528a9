# stallion-fie

The drift-corrected frame integration engine of a wafer-defect review SEM image processor. It
measures the drift of each 64 x 64 frame against a reference by phase correlation, shifts the
frame back by that drift with bilinear interpolation, adds it into a weighted accumulator, and
transforms the accumulator into the next reference. It is built in IHP SG13G2 for 128 MHz, as
four hardened partitions `fie_part` (five SRAMs each) and the top level `fie_top`.

![Placement of fie_top, run P4](runs/fie_top_place.png)

The specification is `doc/plan.rst`, the ports, packets and ordering rules are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`. The run records are in
`runs/runs.rst`, `runs/signoff_part.rst` and `runs/mutants.rst`.

## Targets and measured results

The partition `fie_part` is routed and signed off (SIGNOFF PASS, run W3 in
`runs/signoff_part.rst`). The top is routed and streamed (0 overflow, 0 router violations) and
has had one whole sign-off run (T1, on bef9c13, SIGNOFF FAIL: mutants, gatesim, routing, drc,
lvs, levels, record) and one partial run (T2, on 7bd85cd: shift-mode hold fails, gate-level
runs pass); the design is not signed off. The open items are in `signoff/pending`.
Run names refer to `runs/runs.rst` and `runs/signoff_part.rst`; "bench" is the full-chip bench
under `signoff run --only design,bench`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, placed | 7.81 ns, slack >= -0.39 ns at placement | partition +0.16 ns, top -0.28 ns (recovery into the output FIFO, see P4) | a38360b, P4 |
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks: setup +0.122 ns, hold +0.006 ns over both modes and three corners | a38360b, W3 |
| Frame cycles (SPC = 2) | at most 8,192 | 8,176 | 966ec71, bench `throughput` |
| Bench against the model | every word equal | 10 of 10 runs pass at both levels | 966ec71, bench |
| Cells | about 124,000 | 169,490 (4 x 32,385 + 39,950) | a38360b, P4 |
| SRAMs | 20 | 20 | a38360b, P4 |
| Partition starting utilization | 63% | 62.6% | a38360b, P4, floorplan check |
| Partition outline | about 1.45 mm2 | 1,480 x 1,175.58 um, 1.74 mm2 | a38360b, P4 |
| Die | about 6.7 mm2, under 7 mm2 | 3,470.40 x 2,411.64 um, 8.37 mm2 (missed) | a38360b, P4 |
| Top regions | at most 70% cell area | 55.5% to 66.1% | a38360b, P4, floorplan check |
| Plain channels | at most 40 um wide | none: every channel holds cells | a38360b, P4, floorplan check |
| Corner-turn path, work read to remote write | at most 5 cycles | 5 edges by construction | 966ec71, bench |
| Early sign-off (constraints) | PARTIAL with no failure | sdc, constrained, exceptions pass at both levels | a38360b, P4 |
| Hold at the fast corner | met | partition met (+0.006 ns); top not measured | a38360b, W3 |
| Insertion delay | at most 5.1 ns | partition 2.48 ns (sign-off's mean latency); the top's share is not measured | a38360b, W3 |
| Static IR drop | 3% per rail (partition 2.0%, top 1.0%) | partition 0.075%; top not measured | a38360b, W3 |
| Top routing | 0 overflow, 0 router violations | 0 and 0; setup +0.23 ns, hold +0.10 ns in the flow | 7bd85cd, route stage |
| Top sign-off slack | setup and hold >= 0 | setup +0.205 ns; shift-mode hold -0.124 ns (scan_en, slow corner) | 7bd85cd, T2 |
| Top gate-level runs | pass | 20 of 20 | 7bd85cd, T2 |
| Top power | - | 55.6 mW (partitions only as their Liberty states) | bef9c13, T1 |
| Die (routed top) | under 7 mm2 | 3,560.16 x 2,441.88 um, 8.69 mm2 (missed) | bef9c13, T1 |
| Routed utilization | at most 70% | partition 68.8%; top regions 50.1% to 64.3%, fences up to 61.4% | 7bd85cd, make check-final |
| North column load | nets under the column's tracks | 68.7% of usable tracks at the worst cut | 7452261, make column-load |
| Flat timing | met in every mode and corner | not run yet | - |

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its self-test, the RTL of
every unit at full size, the full-chip bench (ten runs, all matching the model), the
constraints of both modes, synthesis and placement of both levels, the early sign-off of both
levels, the floorplan and scan target check of the placed levels, the four-state reset check,
the equivalence of each level's last netlist with the RTL, coverage and mutants of both levels
(`runs/mutants.rst`), and the partition's routing, GDS and whole sign-off.

Open:

- The die is 8.37 mm2 against the limit of 7 mm2, and the design has 169,490 cells against the
  estimate of about 124,000. The bit-exact 16-bit FFT alone takes about 24,000 cells a partition
  against the plan's half of 24,000. The limit needs about 24,000 cells a partition
  (`runs/runs.rst`, section 7).
- The top does not route yet: global routing stops on congestion in the middle band, where the
  placer spreads about 6,000 of the top's cells along the band's whole length. Its GDS, its
  whole sign-off, flat timing and the budget record, the scan flush simulation and the
  insertion-delay script come with the next stage.
- `SPC` = 1 is not built (the RTL is written for 2 samples a cycle).
- Open items of the sign-off are listed in `signoff/pending`.

Known weaknesses:

- The drift measured on weakly textured scenes is biased towards zero: each 2D transform scales
  by 1/4,096 and rounds, which leaves smooth textures near one LSB in many bins. The model's
  self-test measures 0.10 pixel of error at 0.35 cycles a pixel of texture and up to 0.58 pixel
  at 0.2. Drifts near 30 pixels on both axes at once are not measured correctly with any window
  tried; the self-test covers large drifts on one axis only.
- The frame takes 8,176 of its 8,192 cycles, 16 cycles of margin.
- Two mutants of the full-chip bench and five of the partition survive, each with its reason in
  `runs/mutants.rst`.
- `test_mode` reaches each partition's reset by two paths (the top's reset wrapper and the
  partition's own), and the acquisition side's clears come from two reset synchronizers that can
  switch together; both were reported by the equivalence check's reference writer and are not
  changed.

## Test command

    make test

It runs the model's self-test, the lock check, the design and bench checks of both levels, the
four-state reset check, synthesis, placement and the early sign-off of each level, the
equivalence check of each level's last netlist against the RTL, the floorplan and scan target
check, routing and GDS of the partition, then coverage and mutants of both levels. `make
signoff` runs the whole sign-off of both levels, outside CI. CI (`.ci/run`) calls `make test`
on a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. The IHP SG13G2 kit is read where it is
installed (`$PDK_ROOT`).
