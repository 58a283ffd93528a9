.. ============================================================================
.. signoff_top.rst : sign-off runs of the top and the partition's run beside it
.. ============================================================================

==========================================
Top sign-off
==========================================

1. Runs
=======

Each run is ``signoff run signoff/fie_top.toml`` on the routed top, on the commit named; the
partition inside it is judged by its own whole run on the same GDS (W4, below). T1 and T3 are
whole runs, T2 a partial one.

====== ========= ========== =================================================================
Run    Commit    Verdict    Failed checks, or what was run
====== ========= ========== =================================================================
T1     bef9c13   FAIL       23 checks passed. mutants (25 of 30, 83.3%), gatesim (one random
                            start state), routing (a pending row with nothing under it), drc
                            (the extra rules' KLayout run was killed after 7,406 s), lvs and
                            levels (no partition run on the GDS of that checkout), record
T2     7bd85cd   FAIL       ``--only parasitics,slack,electrical,gatesim,crossings,equiv,``
                            ``structure,clocks``: shift-mode hold -0.124 ns at the slow
                            corner, -0.029 ns at typical, ``scan_en`` into SCE pins; the rest
                            passed, gate-level runs 20 of 20
T3     73090a4   PASS       none; 30 checks passed, runs/signoff.csv recorded (``--record``)
T4     bcf845a   OPEN       29 checks passed; goals open: the die, 7,118,065 um2 against at
                            most 7,000,000, listed in signoff/pending; ``SPC`` = 1, recorded
T5     dbce4e0   OPEN       29 checks passed; goals open: the die, as in T4; the partition's
                            budgets from flat run F2, recorded
T6     d9eea3a   FAIL       release 1.0 (``--release``, clean checkout): 30 checks passed; goals
                            failed: the die, open in signoff/pending, which a release does not
                            allow
T7     d9eea3a   PARTIAL    ``--only drc`` with the kit's extra rules, on the release layouts:
                            drc passed
T8     f55f01c   stopped    release 1.1's top, after 86 s: structure (six top scan outputs with
                            a second driver, a synthesis buffer left behind each one's tie
                            cell); every other check run had passed
T9     cf07362   PASS       none; 30 checks passed, runs/signoff.csv recorded (``--record``); the
                            die goal met (6,998,892 um2) and the frame goal (16,119 cycles)
T10    f9878fd   PASS       none; release 1.1: ``--release`` from a clean checkout, 31 checks
                            passed (record too)
====== ========= ========== =================================================================

The partition's whole run W4 (``signoff run signoff/fie_part.toml --record -j 6``, on
c86c0ef) judged the partition GDS that T3 reads; the partition's layout inputs are the same at
73090a4, which changes the bench and its ``core_reset`` case only. W4: SIGNOFF PASS, 28
checks, setup +0.122 ns, hold +0.006 ns, the same figures as W3 (``runs/signoff_part.rst``).

2. T1 and T2: causes and fixes
==============================

- mutants: bit 0 of the active window table's entry 14 stuck at 1 survived, since every window
  that the bench applied had entry 14 odd. After the fix a second survivor showed, the result
  FIFO's free-entry count never reset. Both now have cases (``runs/mutants.rst``, section 5).
- gatesim: a reset synchronizer that starts at 0 gives the registers behind it no falling
  edge, so a single reset from random states left some of them unreset in simulation. The
  bench resets twice (7bd85cd).
- routing: the pending row of the top's routing was stale and was removed.
- drc: the kit's extra rules run on one core and ran past the time-out on this 8.7 mm2 die.
  They are left out of the top's runs (``[decks] extra_rules = false`` in
  ``signoff/fie_top.toml``), as sign-off leaves them out of a release of over 10,000 cells;
  the main rules run in full. The partition's runs keep the extra rules.
- lvs and levels: they need a whole partition run on the same GDS; W4 is that run.
- slack (T2): shift-mode hold of ``scan_en``; the stage ``final`` repairs it on the routed
  database (``runs/runs.rst``, section 9).

3. T3 figures
=============

The figures of T3, as ``report.json`` lists them:

=================================== ==========================================================
Figure                              T3
=================================== ==========================================================
Synthesized cells                   44,802 at the top; 168,554 at all levels, as sign-off
                                    counts them
Placed cells (top, fill out)        54,692
Die                                 3,560.16 x 2,441.88 um, 8.69 mm2
Cell area (top)                     913,344 um2; partitions 6.96 mm2 as macros
Setup slack, func                   +0.205 ns slow, +1.506 ns typical, +2.246 ns fast
Hold slack, func                    +0.376 ns slow, +0.237 ns typical, +0.131 ns fast
Setup slack, shift                  +4.974 ns slow, +6.150 ns typical, +6.793 ns fast
Hold slack, shift                   +0.376 ns slow, +0.237 ns typical, +0.131 ns fast
Clock latency (slow, top's flops)   3.07 ns mean, skew 0.350 ns
Signal wire                         3.08 m, 417,483 vias, 0 router violations
Power (workload, typical)           166.2 mW, the four partitions 110.7 mW of it
Static IR drop                      0.159% (1.91 mV), limit 1.0%
Bench                               14 of 14 items; frame cycles 8,176
Coverage                            lines 99.6%, branches 98.4%
Mutants                             26 of 30 (86.7%), control 18 of 20 (90%)
=================================== ==========================================================

The last lines of the report:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 437 s
   PASS  routing      6 of 6 items passed, 550 s
   PASS  power        4 of 4 items passed, 567 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  lvs          10 of 10 items passed, 768 s
   PASS  drc          3 of 3 items passed, 830 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 906 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, rebuilt, faults, record

What T3 did not check, as its notes say: the kit's extra DRC rules and the density rules at the
top (the partition's run W4 ran its extra rules), the SRAMs' views at this level (they are
placed inside the partition), and the partition's timing inside the top, which it reads from
the partition's Liberty views (the flat timing of ``doc/budgets.rst`` times both levels
together). The rtl check rests 389 of 22,334 compare points on 20,000 random cycles rather
than a proof.

4. T4: the top at SPC = 1
=========================

T4 (``signoff run signoff/fie_top.toml -j 10 --record``, 11.6 minutes) ran on ``bcf845a``, the
layout of P10, whose flow and RTL are those of ``caf175c``. The partition inside it is judged by W5 on the same GDS. Every check passed except the
goal on the die, which is open because ``signoff/pending`` lists it, so the verdict is OPEN and
not PASS: the top is not signed off. Its figures are given below, as ``report.json`` lists them.

=============================== ==================================
Figure                          T4
=============================== ==================================
Synthesized cells               32,406 (all levels 104,862 logic)
Die                             3,500.16 x 2,033.64 um, 7.12 mm2
Setup slack, func               +0.521 (slow), +1.878 (typical),
                                +2.503 ns (fast)
Hold slack, func and shift      +0.422 (slow), +0.248 (typical),
                                +0.131 ns (fast)
Shift-mode setup                +4.727 ns (slow)
Clock latency, skew             2.77 ns, 0.182 ns
Signal wire                     2.459 m, 0 router violations
Power (workload, typical)       129.3 mW, of which the partitions
                                86.0 mW
Static IR drop                  0.146% (1.75 mV), limit 1.0%
Coverage                        99.5% of lines, 98.3% of branches
Mutants                         28 of 30, control 19 of 20
Frame cycles (bench)            16,119 against at most 16,384
=============================== ==================================

The last lines of the report:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 554 s
   PASS  drc          3 of 3 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN fie_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules and the density rules were not run (``[decks] extra_rules = false``;
no density check is set), as in T3.

5. T5: the top on the rebudgeted partition
==========================================

T5 (``signoff run signoff/fie_top.toml -j 10 --record``, 10.7 minutes) ran on ``dbce4e0``, the
layout of P12, with the partition of P11 in all four places by one abstract and its three
Liberty views; W6 judges that partition on the same GDS. Every check passed except the goal on
the die, which ``signoff/pending`` lists, so the verdict is OPEN: the top is not signed off.

=============================== ==================================
Figure                          T5
=============================== ==================================
Synthesized cells               32,406 (all levels 105,106 logic)
Die                             3,500.16 x 2,033.64 um, 7.12 mm2
Setup slack, func               +0.510 (slow), +1.728 (typical),
                                +2.412 ns (fast)
Hold slack, func and shift      +0.422 (slow), +0.246 (typical),
                                +0.131 ns (fast)
Shift-mode setup                +4.935 ns (slow)
Clock latency, skew             2.83 ns, 0.159 ns
Signal wire                     2.427 m, 0 router violations
Power (workload, typical)       129.6 mW, of which the partitions
                                86.6 mW
Static IR drop                  0.191% (2.29 mV), limit 1.0%
Coverage                        99.5% of lines, 98.3% of branches
Mutants                         28 of 30, control 19 of 20
Frame cycles (bench)            16,119 against at most 16,384
=============================== ==================================

The last lines of the report:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 525 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN fie_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules and the density rules were not run (``[decks] extra_rules = false``;
no density check is set), as in T3 and T4.

6. T6: release 1.0
==================

T6 is the top's run of ``make signoff SIGNOFF_FLAGS=--release`` on the clean checkout of
``d9eea3a`` that W7 judged (``signoff run signoff/fie_top.toml -j 8 --release``; the first
release run on ``dde0c4a`` gave the same verdict). A release
allows no open item, so the die goal that T5 left open fails it:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 7.1181e+06 (at most 7e+06) [open: 7,118,065 um2 (3,500.16 x 2,033.64 um) against at most 7,000,000; the cause is given under die_area]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fie_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Every other check passed, and every figure that T5 recorded was measured again with the same
value. With the design's own bench alone, coverage is 99.5% of lines and 98.3% of branches and
the mutants 28 of 30 and 19 of 20. The kit's extra DRC rules are left out of a release of over
10,000 cells, and density was not checked (no metal fill). After the two sign-off runs, the
make target ran the project's own checks on the same checkout: flat timing (F3 again, every
mode and corner met), insertion delay, the scan flush of both levels (2 of 2 and 10 of 10
chains), the column load and the routed fills, each passed and each failed on its bad input;
the run records they write came out byte for byte as committed. The target ended with status 1,
from the top's release verdict alone.

7. T7: the kit's extra DRC rules at the top
===========================================

A release of over 10,000 cells leaves the kit's extra DRC rules out, and T1 to T5 left them out
too (``[decks] extra_rules = false``: in T1, on the 8.7 mm2 die, they ran past the time-out). From
``d9eea3a`` on, ``signoff/fie_top.toml`` sets them again. T7 (``signoff run signoff/fie_top.toml
--only drc -j 6``, 17.9 minutes) ran the main and the extra rules on the layout that W7 and T6
judged; the partitions are black boxes in it, checked in their own runs (W6 includes the extra
rules):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1073 s
           note: density was not checked

The density rules were not checked: the layouts have no metal fill.

8. T8 and T9: release 1.1
=========================

Release 1.1's top has no north column: the partitions' windows face the middle band at their
inner corners, ``u_part0`` R0, ``u_part1`` MY, ``u_part2`` MX and ``u_part3`` R180 place the one
abstract four ways, and the die is 3,416.16 x 2,048.76 um (the specification, section 5.2;
``runs/runs.rst``, section 13). T8 stopped on the structure check: synthesis had put a buffer
behind the tie cell of each tied-low top scan output, and once the scan chains drove those
ports the buffers still drove nets of the ports' names, which the netlist read as second
drivers. The flow's shift-mode round now removes cells that drive nothing; the partition's
layout did not change. T9 ran ``signoff run signoff/fie_top.toml -j 10 --record`` on the layouts
of P19 (commit ``cf07362``), beside the partition's W12 on the same partition GDS:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 20 s
   PASS  slack        42 of 42 items passed, 112 s
   PASS  gatesim      20 of 20 items passed, 277 s
   PASS  lvs          10 of 10 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 637 s
   PASS  drc          3 of 3 items passed, 1233 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.353 ns (func, slow), +0.421 ns (shift, slow); hold +0.131 ns (fast, both
modes); the top's share of the partitions' input budgets is part of these checks. Die 6,998,892
um2 (limit 7,000,000), frame 16,119 cycles (limit 16,384). Static IR drop 0.164% (1.97 mV);
power 129.5 mW at the workload, 87.2 mW of it in the partitions; clock latency 3.224 ns and
skew 0.152 ns at the top's registers, port skew 0.082 ns. Coverage 99.5% of lines and 98.3% of
branches; mutants 28 of 30 (93.3%) and 19 of 20 in control logic. DRC with the kit's main and
extra rules passes on the whole die, the seam of the abutted ``u_part2`` and ``u_part3``
included; density is not checked (no metal fill).

9. T10: release 1.1
===================

T10 is the top's run of the same ``make signoff SIGNOFF_FLAGS=--release`` on the clean checkout
of ``f9878fd`` (release 1.1), after W13, on the layouts that the checkout built (equal to P19's):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure that T9 recorded was measured again with the same value; the die goal (6,998,892
um2 against at most 7,000,000) and the frame goal (16,119 against 16,384 cycles) pass. Mutants
28 of 30 (survivors 1 and 31) and 19 of 20 in control logic by the design's bench. The project's
own checks that the target runs then passed on the same layouts: flat timing (met in both modes
at both corners, as F6), insertion delay, the scan flush of every chain, the band load and the
routed fills. The whole target took 20 minutes, and ``make handoff`` on the same checkout then
collected the hand-off views (22 files, with their sizes and MD5 sums in
``build/handoff/MANIFEST.txt``).

11. T11 and T12: the layouts of P20, with metal fill and density rules
=======================================================================

T11 (``signoff run signoff/fie_top.toml -j 12 --record``, 26 minutes) was the first whole run on
P20, with the fill in both levels' GDS and ``[decks] density = true``:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 128 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_en_buffered2486_tree2494/X 306.1 fF (at most 300)
   PASS  lvs          10 of 10 items passed, 698 s
   PASS  drc          3 of 3 items passed, 1559 s
   SIGNOFF FAIL fie_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other check passed: the DRC ran the kit's main and extra rules and its density rules over
the whole die with no marker, and LVS passed with the fill. Setup +0.189 ns (slow, ``func``),
hold +0.117 ns (fast), shift setup +0.293 ns. The diagnosis and the fix (the top's shift-mode
round holds its drivers to 270 fF) are in ``runs/runs.rst``, section 14.3.

T12 (the same command, 23 minutes) ran on P20 with that fix:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1394 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.189 ns (slow, ``func``), hold +0.117 ns (fast, both modes), shift setup +0.068 ns on
the top's share of ``scan_en`` into ``u_part1``; worst load 276.1 fF against 300 (``shift``,
slow); IR drop 0.093% (VDD) and 0.123% (VSS); power 130.0 mW on the workload; coverage 99.5% of
lines and 98.3% of branches; mutants 28 of 30 and 19 of 20 in control logic; the die goal
(6,998,892 um2) and the frame goal (16,119 cycles) met. The DRC ran the kit's main, extra and
density rules over the whole die, the four partitions' fill in it, with no marker; LVS passed.
The figures are in ``runs/signoff.csv``.

12. T13 and the quick runs of P21
=================================

T13 (``signoff run signoff/fie_top.toml -j 12``) ran on the top as it stood in the working
build after commit 6006023, while CI's dry run of that commit ran beside it. The dry run's
clean build placed the top otherwise: the top's placement had not run again in the working
build when the partition's views changed, since its stamp did not hold them, and the clean
build's global route ran one track over (``runs/runs.rst``, section 15.4). T13 was stopped in
its DRC, after 25 checks had passed, none had failed; its layout is not the release's.

On the layout of commit 794f384 (the clean-build fixes), ``signoff run --only
parasitics,electrical,slack`` passed at both levels:

.. code-block:: text

   fie_part: PASS  electrical 19 of 19; PASS  slack 42 of 42; setup +0.282 ns, hold +0.069 ns
   fie_top:  PASS  electrical 19 of 19; PASS  slack 42 of 42; setup +0.299 ns, hold +0.125 ns

The whole runs of release 1.2 are W16 and T14 (section 13).

13. T14 and T15: release 1.2
============================

T14 is the top's run in the release run of release 1.2 (``runs/signoff_part.rst``, section 10):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail fie_part: build/signoff/fie_part/report.json says FAIL
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.29873, recorded as 0.068184 (within 0.156)
   SIGNOFF FAIL fie_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Setup +0.318 ns (func, slow) and +0.299 ns (shift, the top's share of ``scan_en`` into
``u_part1``), hold +0.125 ns (fast), IR drop 0.096% (VDD) and 0.120% (VSS), power 130.8 mW,
coverage 99.5% and 98.3%, mutants 28 of 30 and 19 of 20, die 6,998,892 um2, 16,119 cycles a
frame, the kit's main DRC rules and density rules over the die, LVS. ``levels`` fails because
the partition's run does (the ``tool:`` row). ``record`` compared the setup slack with T12's,
+0.068 ns, which the shift-mode change of section 15.4 of ``runs/runs.rst`` moved by more than
2% of the period. T15, the same run with ``--record`` on that layout, was cut off when its
machine was shut down and recorded nothing; T16 (section 14) records P22's figures instead.

14. T16: the layout of P22
==========================

T16 (``signoff run signoff/fie_top.toml -j 10 --record``, 25.1 minutes, signoff 1.6d) ran on
P22's top (``runs/runs.rst``, section 16), after W17 had passed on P22's partition
(``runs/signoff_part.rst``, section 11):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 803 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, rebuilt, faults, record

- Setup +0.330 ns in both modes at the slow corner (``u_decoder.pix_data[7]`` into
  ``u_part0``'s ``pix_data`` port, the top's share of its budget); hold +0.136 ns at the fast
  corner (``u_config``'s entry registers); 0 slew, load or fanout pins over.
- A quick run before the last repair session (``--only parasitics,slack,electrical``, on the
  layout before section 16.3) read functional setup at +0.141 ns at
  ``u_shift_lane.part_hi[23]``, the path of section 16.3; that session lifted it.
- Die 6,998,892 um2 at 1.667:1, 16,119 cycles a frame (the goals); cell area 722,746 um2,
  32,406 synthesised cells; 0 router violations; the kit's main DRC rules and density rules
  over the die; LVS.
- IR drop 0.107% (VDD) and 0.130% (VSS); power 130.8 mW on the workload at the typical corner.
- Coverage 99.5% of lines and 98.3% of branches; mutants 28 of 30 and 19 of 20, survivors 1, 4
  and 96 (``runs/mutants.rst``, section 9).

T17 is the top's run in the release run of release 1.2 (``runs/signoff_part.rst``, section 11,
W18), on a DEF equal to T16's, with T16's figures:

.. code-block:: text

   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults

15. TE3: the crosstalk ECO's top
================================

TE3 (``signoff run signoff/fie_top_eco.toml -j 10 --record``, 26.4 minutes) ran the ECO
configuration on the top of the crosstalk ECO (``runs/runs.rst``, section 17), with the ECO's
partition views and GDS (WE2's layout) and a ``frozen`` table against release 1.2's top that
keeps logic, placement, pins and outline. TE1 and TE2 were stopped unfinished on earlier forms of
the top's ECO, which section 17 describes; TE1 had passed every check up to DRC.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 276 s
           note: placement: frozen.except allows 19 changes
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fie_top-eco: 31 passed; not applicable: rebuilt, faults, record

- ``frozen``: logic 0 changes; 177 cells added, 39 resized, 19 moved, 364 nets rerouted, each
  within its goal (200, 50, 30, 400).
- Setup +0.398 ns, hold +0.109 ns (T16: +0.330 and +0.136); recovery +1.935 ns, removal
  +0.689 ns at the slow corner.
- Die 6,998,892 um2, frame 16,119 cycles; cell area 727,378 um2; IR drop 0.107% (VDD) and
  0.130% (VSS); power 130.9 mW.
- Coverage 99.5% of lines and 98.3% of branches; mutants 28 of 30 and 19 of 20, as T16.

T18 and TE4 are the top's runs in that release run of release 1.3 (``runs/signoff_part.rst``,
section 12; ECO DEF 807f5937...):

.. code-block:: text

   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fie_top-eco: 32 passed; not applicable: rebuilt, faults

Their figures equal T16's and TE3's: setup +0.330 and +0.398 ns, hold +0.136 and +0.109 ns,
power 130.8 and 130.9 mW. Every project check on the ECO's layouts passed in the same run, and
the glitch measure and the layout tool's estimate failed on release 1.2's layouts, as they must.
On the same clone moved on to commit 1b85e9f, ``make xcheck-netlist`` in the ECO's folder passed
(416 checks) and its bad netlist failed; ``make handoff`` collected the ECO's 23 views, which
built the ECO again first (its script's stamp changed) with byte-equal DEFs. CI's ``.ci/run`` on a
clean checkout of 1c77de2 with an empty HOME, beside the release run, passed: ``make test`` in
2,031 s.

16. T19 and TE5: release 1.4
============================

T19 and TE5 are the top's runs in the same release run as W20 and WE4 (``runs/signoff_part.rst``,
section 13; ECO DEF 807f5937..., base 5bfd14c1...):

.. code-block:: text

   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fie_top-eco: 32 passed; not applicable: rebuilt, faults

Their figures equal T18's and TE4's (``record`` passed): setup +0.330 and +0.398 ns, hold +0.136
and +0.109 ns, power 130.8 and 130.9 mW. Every project check on the ECO's layouts passed in the
same run, and its 13 runs on bad input failed as they must, the glitch measure and the router's
warning on release 1.2's layouts among them.

17. T20, TE6, T21 and TE7: release 1.5
======================================

Release 1.5 lays the top out again from the corrected RTL (P23, DEF 72474afc...) and runs the
crosstalk ECO on it (X3, DEF d28dd2ec..., ``runs/runs.rst``, section 20). T20 and TE6 ran on the
working build with ``--record``: T20 passed (30 checks); TE6 failed only on the ECO's planned
size of release 1.3 (58 resized, 44 moved, 822 rerouted) and on ``levels``, since WE5 had
failed. T21 and TE7 are the top's runs in the release run of release 1.5 on a clean clone of
5dcb9b9 (``runs/signoff_part.rst``, section 14):

.. code-block:: text

   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fie_top-eco: 32 passed; not applicable: rebuilt, faults

- T21: setup +0.372 ns, hold +0.150 ns, power 130.26 mW, IR drop 0.146% (VSS).
- TE7: setup +0.368 ns, hold +0.138 ns, cell area 727,754 um2, IR drop 0.103% (VDD) and 0.146%
  (VSS), power 130.36 mW; 100 cells added, 58 resized, 44 moved, 822 nets rerouted, each within
  the plan for release 1.5; die 6,998,892 um2 at 1.667:1, 16,119 cycles a frame.
- Coverage by the design's bench 99.5% of lines and 98.3% of branches; mutants 28 of 30 and 19
  of 20 (``runs/mutants.rst``, section 11); 24 gate-level runs pass.


18. TE8, T22 and TE9: release 1.5 on X4
=======================================

X4 is the crosstalk ECO with its glitch measure on the parasitics that sign-off reads
(``runs/runs.rst``, section 22; DEF a541fb9f...). TE8 ran on the working build with ``--record``
and passed (31 checks). T22 and TE9 are the top's runs in the release run of commit 466beca on a
clean clone (``runs/signoff_part.rst``, section 15), with byte-equal DEFs:

.. code-block:: text

   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fie_top-eco: 32 passed; not applicable: rebuilt, faults

- T22: setup +0.372 ns, hold +0.150 ns, power 130.26 mW, IR drop 0.146%.
- TE9: setup +0.369 ns, hold +0.137 ns, cell area 727,268 um2, IR drop 0.146%, power 130.35 mW;
  122 cells added, 37 resized, 23 moved, 643 nets rerouted, each within the plan for release
  1.5; die 6,998,892 um2 at 1.667:1, 16,119 cycles a frame.
- Coverage by the design's bench 99.5% of lines and 98.3% of branches; mutants 28 of 30 and 19
  of 20 (``runs/mutants.rst``, section 11); 24 gate-level runs pass.

19. TE10, TE11, T23 and TE12: release 1.5 on X5
===============================================

X5 is X4 with a last session of the ECO that gives ``rebuffer8704``, the weak driver on the worst
path of the timing with crosstalk, a size of 4 and its net double spacing (``runs/runs.rst``,
section 24). TE10 ran with ``--record`` on the working build of a first trial without the spacing,
and passed (31 checks; setup +0.366 ns, hold +0.137 ns); the trial was dropped for its hold with
crosstalk. TE11 ran with ``--record`` on X5 (DEF 599c99c3...) and passed (31 checks). T23 and
TE12 are the top's runs in the release run of commit 316f8a8 on a clean clone
(``runs/signoff_part.rst``, section 16), with byte-equal DEFs:

.. code-block:: text

   SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fie_top-eco: 32 passed; not applicable: rebuilt, faults

- T23: setup +0.372 ns, hold +0.150 ns, power 130.26 mW, IR drop 0.146%.
- TE12: setup +0.369 ns, hold +0.137 ns, cell area 727,275 um2, IR drop 0.146%, power 130.34 mW;
  122 cells added, 38 resized, 24 moved, 652 nets rerouted, each within the plan for release
  1.5; die 6,998,892 um2 at 1.667:1, 16,119 cycles a frame.
- Coverage by the design's bench 99.5% of lines and 98.3% of branches; mutants 28 of 30 and 19
  of 20 (``runs/mutants.rst``, section 11); 24 gate-level runs pass.

