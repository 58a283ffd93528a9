.. ============================================================================
.. releases.rst : the notes of releases 1.0 to 1.3
.. ============================================================================

==========================================
stallion-fie releases
==========================================

The README gives the current release. This document keeps the notes that the README gave for
the earlier releases and for the work between 1.1 and 1.2, as they stood then; each figure names
its run (``runs/``). Release 1.3, a crosstalk ECO on release 1.2's layouts, and release 1.4, which
added a timing check with crosstalk delay, are the last sections.

Release 1.1
-----------

Release 1.1 is commit f9878fd. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it
built both levels from the committed files (the same layouts as P19), ran ``signoff run
--release`` at each level and then the project's own checks, all of which passed, in 20 minutes.
The verdicts (runs W13 and T10)::

    SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs measured every recorded figure again with the value that W12 and T9 recorded; ``make
handoff`` on the same checkout collected the hand-off views (22 files). CI's ``.ci/run`` on a clean
checkout of f9878fd with an empty HOME passed, ``make test`` in 1,607 s. The commits after f9878fd
change documents and run records, and one variable name in the views' script, whose views came
out byte for byte the same.

What 1.1 changes from 1.0 (release 1.0 is commit d9eea3a, and stays buildable from it):

- The floorplan. Release 1.0's die, 7.12 mm2 at 1.72:1, missed both limits because a north
  column between ``u_part2`` and ``u_part3`` carried their nets to the crossbar. In 1.1 every
  partition's port window lies on the edge that faces the middle band, at its inner corner, over
  a corridor of cell rows added at the partition's inner edge (1,558.08 x 929.88 um); the north
  pair abuts; ``u_part0`` R0, ``u_part1`` MY, ``u_part2`` MX and ``u_part3`` R180 place the one
  abstract, which declares ``SYMMETRY X Y``. The die is 3,416.16 x 2,048.76 um, 6.999 mm2 at
  1.667:1, the band 189 um (``runs/runs.rst``, section 13).
- The flow: SRAM read registers held at their data pins, tie cells split, scan-enable and reset
  trees before placement, a functional repair round on extracted wires, the band on the global
  router's grid, global routing with no place over at both levels (the 1.0 allowance of 10 is
  gone), the views' mean clock arrival beside each timing view.
- Budgets set from the placed contexts (F4) and once more from the routed layouts (F5); the
  top's constraints hold the top's share of each input budget, and flat timing counts a group
  over its budget as a miss (``doc/budgets.rst``, section 6).
- Measurements: the band's load at its cuts beside the windows (``make band-load``) in place of
  the north column's; DRC of the abutted pair (``make seam-drc``).
- The RTL is unchanged: it is declared frozen again as of commit f27f588, the last commit that
  changed it; a later change needs a reason from a report, a review or a failing test.

Closed in 1.1: the die and aspect limits (signed off by the die goal), the partition's routed
utilization (69.9%), the top's sign-off and release, the pixel-budget overrun of 1.0, and the
planned cell count (corrected in the specification, section 9, to the measured design).

Open in 1.1 (the project lists no pending item: there is no ``signoff/pending``):

- The kit's density rules are unchecked at both levels: the layouts have no metal fill.
- The top's share of the partitions' output budgets is held by flat timing only; sign-off
  accepts no timing startpoint on an inner pin (``doc/budgets.rst``, section 6).
- The top's global route passes with no place over at placement densities of 0.64 to 0.66, and
  ran one place over with Metal3 held back 20%: its margin beside ``u_part1``'s window is small
  (``runs/runs.rst``, section 13.2).
- The die is 1,108 um2 under its limit of 7 mm2, and the partition's routed utilization 0.1
  points under 70%.

Known weaknesses and partial checks (unchanged from 1.0):

- The drift measured on weakly textured scenes is biased towards zero (0.10 pixel of error at
  0.35 cycles a pixel of texture, up to 0.58 pixel at 0.2), and drifts near 30 pixels on both
  axes at once are not measured correctly; the frame takes 16,119 of its 16,384 cycles.
- Two mutants survive the top (T10) and four the partition's design bench (W13; two with the
  partition's own bench), each with its reason in ``runs/mutants.rst``; a release counts the
  design's own bench only.
- Sign-off's rtl check rests some compare points on random cycles rather than a proof; ``make
  eq-part eq-top`` proves each placed netlist equal to the RTL. Sign-off times the partitions
  inside the top by their Liberty views; flat timing is the project's own check of the
  boundary.


After release 1.1: metal fill and the keep-out's edge
-----------------------------------------------------

The main branch after release 1.1 adds metal fill to both levels' GDS and a check of the
keep-out on the GDS, and changes the layouts in two small places (layout run P20,
``runs/runs.rst``, section 14):

- Metal fill (``flow/common/fill.py``): Metal1 to TopMetal1 inside the partition, Metal1 to
  TopMetal1 round the partitions and TopMetal2 over the whole die at the top, none in the
  keep-out. The kit's density rules, unchecked in 1.1, now run in the top's sign-off over the
  whole die; the partition's run leaves them to the top's, since TopMetal2 is the top's layer
  (``signoff/fie_part.toml``).
- ``make keep-out-gds`` reads the top's GDS flat. On release 1.1's GDS it failed: the n-well and
  p+ implant of ``u_part3``'s edge cells reached 0.24 um into the keep-out. The partition's rows
  now keep one site free along that edge (start 62.5%, routed 69.9%).
- The top's shift-mode repair holds its drivers to 270 fF: the first sign-off of P20 (T11)
  failed on one scan-enable tree driver at 306.1 fF against 300, where the flow read 280.

Sign-off of P20 (commit 5000895): W14 fie_part SIGNOFF PASS (28 checks), T12 fie_top
SIGNOFF PASS (30 checks, die and frame goals and the density rules included). No release run was made on P20: release 1.1 (below) is the last release, and its
layouts have no fill.

Open on the main branch:

- The top's shift-mode setup slack is +0.068 ns, on the top's share of ``scan_en`` into
  ``u_part1`` (T12); the repair that cured the load above took it from +0.293 ns.
- Shapes past the die: rails and via stacks of rows that end on the die's south and north
  edges, and the partitions' TopMetal1 strap ends, up to 0.63 um; the n-well of the top's own
  rows at its west and east edges, 0.24 um (``doc/integration.rst``).
- Timing is extracted from the database and does not count the fill (0.5 um from drawn metal on
  Metal1 to Metal5, 3 um on the TopMetal layers).
- The other open items of 1.1 below stand, but for the density rules.

CI's ``.ci/run`` on a clean checkout of 5000895 with an empty HOME passed, ``make test`` in 1,877 s.
Flat timing on P20 (F7): every port group of every instance within its budget in both modes at
slow and fast, worst setup +0.187 ns and hold +0.075 ns; insertion delay at most 3.702 ns.


Release 1.0
-----------

The README's note on release 1.0, as it stood at release 1.1:

Release 1.0 is commit d9eea3a. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it
built both levels from the committed files, ran ``signoff run --release`` at each level and then
the project's own checks. The verdicts (runs W7 and T6)::

    SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL fie_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition is signed off with the release bars. The top is not: its only failed check is the
goal on the die, 7,118,065 um2 against at most 7,000,000, which stands in ``signoff/pending`` and
which a release does not allow. Both runs measured every recorded figure again with the value
that W6 and T5 recorded, and the project's own checks (flat timing F3, insertion delay, scan
flush, column load, routed fills) passed and wrote their records byte for byte as committed.
``make handoff`` on the same checkout then collected the hand-off views (19 files, listed with
their MD5 sums in ``build/handoff/MANIFEST.txt``). A first release run on dde0c4a gave the same
verdicts and the same views (the GDS files differ only in their dates; their geometry compares
equal), but ``make test`` failed on that commit: the scan flush's fault run changed a flop whose
data and scan inputs are the same net, so the fault changed nothing. d9eea3a fixes the fault
run, and CI's ``make test`` passes on it (2,152 s on a clean checkout with an empty HOME).

What 1.0 contains: the RTL of every unit at full size at one sample a cycle (``SPC`` = 1, with
``SPC`` = 2 kept as a setting the bench passes), the bit-exact model and its cases, the full-chip
bench, the partition ``fie_part`` routed and signed off with budgets set once from flat timing,
the top ``fie_top`` routed with the one partition abstract in all four places, the hand-off views
(``make handoff``), the budget record and the integration notes.

Closed in 1.0: the rebudget from flat timing (budgets before and after and flat slack per port
group and instance), the sign-off of both levels again with that one constraint set, flat timing
met in both modes at both corners, the partition's release, the hand-off views and notes.

Open in 1.0 (each in ``signoff/pending`` or below, with its cause): the die (7.12 mm2 against 7
mm2, 1.72:1 against 1.5:1 to 1.7:1), so the top is not signed off; the cell count (109,390
against about 78,000); the partition's routed utilization (70.9% against the project's 70%);
the pixel inputs of the north partitions over their new budget at the top (met by 3.80 ns flat);
both levels' density rules unchecked (no metal fill), and the kit's extra DRC rules, which a
release of over 10,000 cells leaves out, checked at the top by a run of their own (T7).

Status
------

Targets at P20
--------------

The README's table of targets as it stood at P20 (commit 5000895), before release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - Measured
     - Commit, run
   * - Partition sign-off
     - SIGNOFF PASS
     - PASS, 28 checks; release 1.1 with the release bars PASS, 29 checks
     - 5000895 W14; f9878fd W13
   * - Top sign-off
     - SIGNOFF PASS
     - PASS, 30 checks, die and frame goals and density rules met; release 1.1 with the release bars PASS, 31 checks
     - 5000895 T12; f9878fd T10
   * - Die
     - under 7 mm2
     - 3,416.16 x 2,048.76 um = 6,998,892 um2
     - T12
   * - Aspect ratio
     - 1.5:1 to 1.7:1 (about 1.6:1)
     - 1.667:1
     - cf07362, ``make check-floorplan``
   * - Core clock 7.81 ns, setup
     - slack >= 0, every corner
     - partition +0.353 ns; top +0.189 ns (slow)
     - W14, T12
   * - Hold, both modes
     - slack >= 0, every corner
     - partition +0.098 ns; top +0.117 ns (fast)
     - W14, T12
   * - Shift clock 50 ns
     - slack >= 0
     - top +0.068 ns (the top's share of ``scan_en`` into ``u_part1``), partition +16.88 ns
     - T12, W14
   * - Flat timing, both levels
     - met, both modes, slow and fast
     - func setup +0.187 ns, hold +0.075 ns; every group of every instance within its budget (0 misses)
     - F7 on P20 (``make flat-timing``, sign-off parasitics of W14 and T12)
   * - Port budgets
     - from the placed contexts, then from flat timing
     - set from F4, then F5; record before, after and flat slack
     - 11d9785, 6d359c8; ``doc/budgets.rst``
   * - Frame cycles
     - at most 16,384
     - 16,119
     - T12 bench
   * - Bench against the model
     - every word equal
     - 10 of 10 runs at both levels; gate level 20 of 20 at each
     - T12, W14
   * - Coverage
     - 90% lines and branches
     - top 99.5% / 98.3%; partition 100% / 99.0%
     - T12, W14
   * - Mutants
     - 85% (control 70%)
     - top 28 of 30, control 19 of 20; partition 28 of 30 with its own bench, 18 of 20; release 1.1: partition 26 of 30 by the design's bench alone
     - T12, W14; W13
   * - Cells
     - requirements' estimate about 78,000 (SPC = 1); plan corrected to about 109,000
     - 108,978 (4 x 19,143 + 32,406)
     - cf07362, ``make cells``
   * - SRAMs
     - 20
     - 20
     - T12
   * - Partition
     - about 1.45 mm2; 63% start; project: at most 70% routed
     - 1,558.08 x 929.88 um (1.449 mm2); 62.5%; 69.9%
     - P20, ``make check-final``
   * - Top regions
     - at most 70%
     - column 66.7%, band 68.6%, pocket 67.2% routed
     - P20, ``make check-final``
   * - Plain channels
     - at most 40 um
     - none that wide
     - P20, ``make check-final``
   * - Keep-out
     - no cells, nothing below TopMetal2
     - none in the database or in the GDS (release 1.1's GDS: n-well and p+ 0.24 um into it)
     - P20, ``make check-final keep-out-gds``
   * - Density
     - the kit's rules
     - met over the whole die after fill; the partition's run leaves them to the top's
     - T12
   * - Band load
     - nets within the band's tracks
     - 49.1% at the worst cut (562 nets)
     - P20, ``make band-load``
   * - Insertion delay
     - at most 5.1 ns
     - 3.702 ns (partitions), 3.412 ns (top)
     - P20, ``make insertion-delay``
   * - Scan chains
     - every chain shifts
     - 2 of 2 partition, 10 of 10 top
     - P20, ``make scan-flush-part scan-flush-top``
   * - Static IR drop
     - partition 2.0%, top 1.0%
     - 0.105%; 0.123%
     - W14, T12
   * - Power (workload, typical)
     - -
     - 130.0 mW, of which the partitions 87.9 mW
     - T12
   * - Routing
     - no place over, 0 router violations
     - 0 and 0 at both levels
     - P20
   * - Abutted seam
     - DRC clean
     - no marker within 5 um of the seam (the pair 0.1 um apart fails, as it must) on release 1.1's partition; T12's DRC on the whole die of P20
     - f9878fd, ``make seam-drc``; T12

A first release 1.2 (794f384)
-----------------------------

Commit 794f384 (layout P21) was made release 1.2 first. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` on a clean checkout of it (47.7 minutes) gave (runs W16 and T14,
``runs/signoff_part.rst`` section 10, ``runs/signoff_top.rst`` section 13)::

    SIGNOFF FAIL fie_part (not signed off): 28 passed; failed: rtl
    SIGNOFF FAIL fie_top (not signed off): 29 passed; failed: levels, record

The partition failed only on sign-off's register check of the FFT delay lines' valid bits, then
listed as a ``tool:`` row (under the release bars a listed item fails); the top's ``levels``
followed from it, and ``record`` compared the top's setup slack with T12's. Every project check
passed on it: flat timing 0 misses (func setup +0.281 ns, hold +0.086 ns), insertion delay
3.669 ns (partitions) and 3.597 ns (top), band load 50.2%, routed fills (partition 70.5%,
listed as open against the project's 70%; column 66.3%, band 69.0%, pocket 66.8%), keep-out
and outline clean in both GDS files, fill timing >= 0 (worst +0.040 ns, the top's shift
mode), both routed netlists equivalent. ``make handoff`` gave 22 files, and CI's dry run of it
passed (``make test`` 2,362 s beside the release run). Sign-off figures of that layout:
partition setup +0.282 ns, hold +0.069 ns, IR drop 0.092%, 22.16 mW; top setup +0.318 ns
(func) and +0.299 ns (shift), hold +0.125 ns, IR drop 0.120%, 130.8 mW.

The register check's failure came from the reading of the RTL: Yosys's ``read_slang`` puts
element 0 of an unpacked array at the vector's top bit, where synthesis names it bit 0, and the
valid bits are now a packed vector (``runs/runs.rst``, section 16.1). Release 1.2 is layout
P22, below.

Release 1.2
-----------

Release 1.2 is commit d5ecdec (layout P22). ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` on a clean checkout of it built both levels (DEFs byte-equal to the working
build's, which W17 and T16 signed off), ran ``signoff run --release`` at each level and then the
project's own checks, all of which passed, in 40.4 minutes (runs W18 and T17)::

    SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults

Their figures equal W17's and T16's: partition setup +0.353 ns, hold +0.092 ns; top setup
+0.330 ns, hold +0.136 ns; die 6,998,892 um2, 16,119 cycles a frame. Each own check passed and
its bad-input run failed as it must (flat timing, insertion delay, scan flushes, band load,
routed fills, keep-out and outline in the GDS, fill timing, equivalence of both routed
netlists); the run rewrote no record in ``runs/`` with other content. ``make handoff`` on the
same checkout collected 23 files. CI's ``.ci/run`` on another clean checkout of d5ecdec with an
empty HOME, beside the release run, passed: ``make test`` in 1,997 s.

Against 1.1, release 1.2 changes the layouts (P20 to P22, ``runs/runs.rst``, sections 14 to 16)
and one RTL detail:

- Every shape lies inside its level's outline; metal fill at both levels with the density rules
  met over the die, and its effect on timing measured (``make fill-timing``), every slack >= 0.
- The FFT delay lines' valid bits are a packed vector, so that sign-off's register check reads
  them as synthesis names them (function unchanged, proved; ``doc/design_review.rst``, C1).
- The SRAMs' tie cells are shared by neighbouring pins (partition 70.5% to 69.5% routed), and a
  last functional setup round follows the shift-mode repair.
- Closed: the keep-out in the GDS, shapes past the edges, the fill's timing, the register
  check's ``tool:`` row, the partition's routed utilization; ``signoff/pending`` is empty.
- Open at 1.2: sign-off's extraction does not count the fill; the router warns of reset nets
  that switching neighbours could flip (no glitch analysis run); the listed
  mutant survivors and the drift bias on weak textures (``runs/mutants.rst``); CI's ``make test``
  took 1,997 s beside the release run, against about 30 minutes.

Release 1.3
-----------

The README's note on release 1.3, as it stood then:

Release 1.3 is commit 383fcac: release 1.2's layouts (P22) with a crosstalk ECO at both levels
(X2, ``runs/runs.rst``, section 17). Its release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` on a clean clone (built at 1c77de2, whose flow 383fcac keeps; 68 minutes), gave
SIGNOFF PASS for each level's base configuration (W19, 29 checks; T18, 31) and ECO configuration
(WE3, 31; TE4, 32) and passed every project check on the ECO's layouts, with the figures of WE2
and TE3 on the working build and byte-equal DEFs. Commit 1b85e9f added the netlist four-state
check, run on the same clone. CI's ``.ci/run`` on a clean checkout of 1c77de2 passed, ``make
test`` in 2,031 s.

Against 1.2, release 1.3 changes the routed layouts of both levels by an ECO (``eco/``) on release
1.2's databases, which the base flow still builds unchanged:

- A glitch measure of every net ahead of a reset, clock or scan-enable pin, with its threshold
  from the kit's noise margins (specification, section 10). It flagged 24 partition nets and 19
  top nets of release 1.2, every net that the router warns of among them.
- The ECO splits tie cells' nets into reset pins, strengthens and splits the reset and
  scan-enable trees, spaces clock nets and puts repeaters on the two longest, then runs the
  base flow's functional repair round; metal alone did not cure the nets (run X1).
- Views: GDS, netlists and SPEF change; the partition's Liberty views change by up to 0.15 ns;
  pins, outlines, LEF abstracts and constraints do not (``doc/integration.rst``, section 10).
- Closed: the router's warning of reset nets that switching neighbours could flip.
- Open: sign-off's extraction does not count the fill nor the couplings, which the measure takes
  from the router's extraction; the listed mutant survivors and the drift bias on weak textures
  (``runs/mutants.rst``); CI's ``make test`` against about 30 minutes.

Release 1.4
-----------

The README's note on release 1.4, as it stood then:

Release 1.4 is commit 399caed: release 1.3's layouts, byte-equal (the ECO X2 on P22), with the
router's own options and commands moved to ``tools/``, a timing check with crosstalk delay, and a
faster CI. Its release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean
clone of 0313580, whose flow the release keeps (92 minutes), gave SIGNOFF PASS for each level's
base configuration (W20, 29 checks; T19, 31) and ECO configuration (WE4, 31; TE5, 32) and passed
every project check on the ECO's layouts, with byte-equal DEFs; ``make si-timing-eco`` there gave
the committed records byte for byte. Later commits change the test targets and records alone.
Its table of targets held the figures of release 1.3 (runs WE2 and TE3).

Against 1.3, release 1.4 changes no layout and no view (``doc/integration.rst``, section 10.1):

- Timing with crosstalk delay (``make si-timing``, specification section 11): sign-off's
  parasitics with each coupling counted twice late and at none early, weighted by the slews of
  the net and its neighbour, the coupled share from the router's extraction; the partition, the
  top and both flat, both modes, slow and fast. It misses on these layouts (SI1, ``runs/runs.rst``
  section 18, design review R28): 83% of the wire capacitance is coupling, and the data nets'
  part needs lower loads or stronger drivers on most nets, a rule of the base flow and a rebuild;
  the router's repair at the late load changed no cell.
- The layout scripts keep to OpenROAD's commands; the router's own options and commands are in
  ``tools/``, and the DEFs are byte-equal (``runs/runs.rst``, section 19). CI runs its tests side by
  side: ``.ci/run`` took 633 s in the dry run of 9fba656, where ``make test`` took 2,031 s at 1.3.
- Open: timing with crosstalk; sign-off's extraction does not count the fill nor the couplings;
  the listed mutant survivors and the drift bias on weak textures (``runs/mutants.rst``).
