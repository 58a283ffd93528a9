.. ============================================================================
.. signoff_part.rst : whole sign-off runs of the partition
.. ============================================================================

==========================================
Partition sign-off
==========================================

1. Runs
=======

Whole runs of ``signoff run signoff/fie_part.toml -j 8`` (W5: ``-j 10``) were made on the
routed partition (``make gds-part``), each on the commit named. W1 to W4 are at ``SPC`` = 2,
W5a to W5 at ``SPC`` = 1.

====== ========= ========= =================================================================
Run    Commit    Verdict   Failed checks
====== ========= ========= =================================================================
W1     37464f6   FAIL      electrical (``scan_en`` port unbuffered), slack (shift-mode hold
                           -0.021 ns at the fast corner, ``scan_en`` to an SCE pin), rtl (nine
                           valid bits of the FFT's 8-deep delay line), record
W2     ac59eea   FAIL      electrical (``rst_n`` port unbuffered), slack (func setup
                           -0.081 ns at the slow corner)
W3     a38360b   PASS      none; 28 checks passed, runs/signoff.csv recorded
W4     c86c0ef   PASS      none; 28 checks passed, runs/signoff.csv recorded
W5a    024e317   FAIL      rtl (33 valid bits of the serial FFT's 32-deep delay line, whose
                           path the retimed entry did not match); ``SPC`` = 1
W5b    539208d   FAIL      rtl (26 valid bits of its 16-deep line: the retimed entry still
                           named one path); shift hold +0.081 ns after P9
W5     33e3d4c   PASS      none; 28 checks passed, runs/signoff.csv recorded (``SPC`` = 1)
W6     dbce4e0   PASS      none; 28 checks passed, runs/signoff.csv recorded; the budgets set
                           from flat run F2
W7     d9eea3a   PASS      none; release 1.0: ``--release`` from a clean checkout, 29 checks
                           passed (record too)
W8     56e4a7f   FAIL      release 1.1's first partition: gatesim, equiv, rtl, structure,
                           crossings, power and ir (a tie cell and its net of one name stopped
                           the netlist reader), parasitics (the same nets), electrical (the
                           scan enable's delay cell drove 405 fF against 300; a tree's root
                           input over its slew limit), slack (func setup -0.064 ns, a control
                           net across the partition), constrained, record
W9     2cc4c43   stopped   after 97 s: constrained (792 SRAM test inputs without a constant, a
                           removed synthesis buffer had joined them to a scan output); every
                           check run before it passed
W10    186a933   FAIL      record only (the new layout's figures against release 1.0's); 28
                           checks passed
W11    fb4f8ec   stopped   after 156 s: electrical (a leaf of the scan enable's tree drove
                           343 fF against 300 in shift mode); every other check run passed
W12    f55f01c   PASS      none; 28 checks passed, runs/signoff.csv recorded; release 1.1's
                           partition with the budgets of flat run F5
W13    f9878fd   PASS      none; release 1.1: ``--release`` from a clean checkout, 29 checks
                           passed (record too)
====== ========= ========= =================================================================

2. W1 and W2: causes and fixes
==============================

The timing repair of placement and routing removed the port buffer of ``scan_en``, and later of
``rst_n``, and the hold repair then hung one scan flop's SCE pin straight on the ``scan_en``
port, where the flow, which times the functional mode alone, can't see the shift-mode hold.
Placement now buffers the scan and test enables (the port buffering skips inputs under case
analysis) and marks every buffered input port net as not to be touched, so that the repairs
work on the buffered nets only.

The register check found the next state of the valid bits of the FFT's delay lines different
from the RTL, first of the 16-deep line and then of the 8-deep one, while the flow's equivalence
check (``make eq-part``) proves the netlist equal to the RTL. They are listed under
``[[retimed]]`` in the partition's configuration, so that they rest on the random runs.

W2's setup miss lay on the stage-0 twiddle multiply, from ``u_fft.w64_lo_re[2]`` to
``u_fft.u_cmul64_lo.u_dot.scaled_re[17]``. The flow read +0.05 ns there, sign-off -0.081 ns,
since sign-off extracts the slow corner with 1.12 times the nominal RC. The route stage now
repairs setup with a margin of 0.15 ns.

3. W3 figures
=============

The figures of W3 are given below, as ``report.json`` lists them.

=============================== ==================================
Figure                          W3
=============================== ==================================
Synthesized cells               32,385
Placed cells (with fill out)    38,398
Die                             1,480 x 1,175.58 um, 1.74 mm2
Cell area                       659,522 um2
Setup slack, worst mode/corner  +0.122 ns
Hold slack, worst mode/corner   +0.006 ns
Clock latency                   2.48 ns
Clock skew                      0.160 ns
Signal wire                     1.915 m, 0 router violations
Power (workload, typical)       27.7 mW
Static IR drop                  0.075% (0.90 mV), limit 2.0%
=============================== ==================================

The last lines of the report:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 91 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  routing      6 of 6 items passed, 341 s
   PASS  lvs          11 of 11 items passed, 379 s
   PASS  ir           2 of 2 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  rtl          7 of 7 items passed, 579 s
   PASS  drc          3 of 3 items passed, 968 s
   SIGNOFF PASS fie_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition's abstract used by the top still comes from its clock-tree stage, not from this
routed layout. The timing views of the routed partition, written one corner a session, come
with the top's routing.

4. W5: the partition at SPC = 1
===============================

W5 ran on ``33e3d4c``, on the layout of P9 (stage ``final``). W5a failed only on the rtl check:
the valid bits of the serial FFT's delay lines, like those of the two-lane FFT, rest on random
runs and not on a proof, and the retimed entry named the two-lane path. In W5a the partition's
shift-mode hold was +0.016 ns at the fast corner (``scan_en`` into SCE); P9 closes that at its
cause. The figures of W5 are given below, as ``report.json`` lists them.

=============================== ==================================
Figure                          W5
=============================== ==================================
Synthesized cells               19,205
Placed cells (with fill out)    24,053
Die                             1,480 x 963.90 um, 1.43 mm2
Cell area                       449,461 um2
Setup slack, worst mode/corner  +0.303 ns (func, slow)
Hold slack, worst mode/corner   +0.081 ns (fast, both modes)
Shift-mode setup                +17.41 ns (slow)
Clock latency                   2.42 ns (slow)
Clock skew                      0.183 ns
Signal wire                     1.262 m, 0 router violations
Power (workload, typical)       21.5 mW
Static IR drop                  0.066% (0.80 mV), limit 2.0%
Coverage                        100% of lines, 99.0% of branches
Mutants                         28 of 30, control 18 of 20
=============================== ==================================

The last lines of the report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 257 s
   PASS  lvs          11 of 11 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 359 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  drc          3 of 3 items passed, 658 s
   SIGNOFF PASS fie_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

5. W6: the partition with the budgets of flat run F2
====================================================

W6 (``signoff run signoff/fie_part.toml --record -j 10``, 10.4 minutes) ran on ``dbce4e0``, on
the layout of P11, built with the port budgets that flat run F2 set (``doc/budgets.rst``,
section 5) and judged against the sign-off entries that match them (``[[timing.port]]`` in
``signoff/fie_part.toml``). A first whole run of the same layout ran at the same time as another
sign-off run in the same output folder, so it is not counted; W6 is the run that followed alone.
Its figures, as ``report.json`` lists them:

=============================== ==================================
Figure                          W6
=============================== ==================================
Synthesized cells               19,246
Placed cells (with fill out)    23,910
Die                             1,480 x 963.90 um, 1.43 mm2
Cell area                       447,382 um2
Setup slack, worst mode/corner  +0.255 ns (func, slow)
Output setup (xout, 5.1 ns out) +0.933 ns (func, slow)
Hold slack, worst mode/corner   +0.083 ns (fast, both modes)
Shift-mode setup                +13.97 ns (slow; scan_en at 28.1 ns)
Clock latency                   2.08 ns (slow)
Clock skew                      0.212 ns
Signal wire                     1.264 m, 0 router violations
Power (workload, typical)       21.7 mW
Static IR drop                  0.076% (0.91 mV), limit 2.0%
Coverage                        100% of lines, 99.0% of branches
Mutants                         28 of 30, control 18 of 20
=============================== ==================================

The worst setup path at the typical and fast corners is now ``scan_in[0]`` into the first scan
flop (+0.830 ns and +1.048 ns), whose budget grew from 3.905 to 6.1 ns outside. The last lines
of the report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 244 s
   PASS  lvs          11 of 11 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 357 s
   PASS  rtl          7 of 7 items passed, 390 s
   PASS  drc          3 of 3 items passed, 620 s
   SIGNOFF PASS fie_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

6. W7: release 1.0
==================

W7 is the partition's run of ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``d9eea3a`` (release 1.0), with the kit and tools of this machine and nothing else: the make
target synthesized and laid out both levels from the committed files and ran ``signoff run
signoff/fie_part.toml -j 8 --release``. A first release run on ``dde0c4a`` gave the same
verdict and figures; the release moved to ``d9eea3a``, which fixes the scan flush's fault run
(``make test`` failed on ``dde0c4a``) and sets the top's extra DRC rules. Its verdict:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Every figure that W6 recorded was measured again with the same value (the check ``record``),
so the layout that the checkout builds is the one that W6 judged. With the release bars only
the design's own bench counts for coverage and mutants: lines 100%, branches 97.6%, mutants 26
of 30 (86.7%, survivors 12, 18, 20 and 30) and 18 of 20 in control logic; ``runs/mutants.rst``,
section 7, gives the case that brought the fourth. The kit's extra DRC rules are left out of a
release of over 10,000 cells, and density was not checked (no metal fill); sign-off notes both.

7. W8 to W12: release 1.1
=========================

Release 1.1 moved the partition's port window to the north edge's east end, over a corridor of
cell rows east of the SRAM rows (the specification, section 4.4; ``runs/runs.rst``, section 13).
W8 to W11 found the faults that ``runs/runs.rst``, section 13.3, lists, each fixed at its cause
before the next run. W12 ran ``signoff run signoff/fie_part.toml -j 10 --record`` on the layout of
P19 (1,558.08 x 929.88 um, 62.4% at the start, 69.9% routed), built with the budgets of flat run
F5. Its verdict and figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  lvs          11 of 11 items passed, 288 s
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fie_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.227 ns (func, slow), hold +0.085 ns (shift, fast), shift setup +17.27 ns; static IR
drop 0.137%; power 21.8 mW at the workload; clock latency 2.873 ns and skew 0.220 ns at the
registers; coverage 100% of lines and 99.0% of branches; mutants 28 of 30 (93.3%) and 18 of 20
in control logic with the partition's own bench. The kit's main and extra DRC rules pass;
density is not checked (no metal fill).

8. W13: release 1.1
===================

W13 is the partition's run of ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``f9878fd`` (release 1.1): the make target synthesized and laid out both levels from the
committed files (the layouts equal P19's, the DEF files byte for byte) and ran ``signoff run
signoff/fie_part.toml -j 10 --release``. Its verdict:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Every figure that W12 recorded was measured again with the same value. With the release bars
only the design's own bench counts for coverage and mutants: mutants 26 of 30 (86.7%, survivors
12, 18, 20 and 30, as in W7) and 18 of 20 in control logic. The kit's extra DRC rules are left
out of a release of over 10,000 cells (W12 ran them), and density was not checked (no metal
fill); sign-off notes both.

9. W14: the layout of P20, with metal fill
==========================================

W14 (``signoff run signoff/fie_part.toml -j 10 --record``, 11.5 minutes) ran on the layout of
P20: the rows keep one site free along the outer edge, and the GDS carries the partition's metal
fill (``runs/runs.rst``, section 14). Its verdict:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 288 s
   PASS  drc          3 of 3 items passed, 684 s
   SIGNOFF PASS fie_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.353 ns (slow, ``func``), hold +0.098 ns (fast), output setup +0.601 ns on
``xout_data[25]``, shift setup +16.88 ns; IR drop 0.105% (VDD) and 0.086% (VSS); power 21.97
mW on the workload; coverage 100% of lines and 99.0% of branches; mutants 28 of 30 and 18 of 20
in control logic. The DRC ran the kit's main and extra rules (862 rules) on the filled GDS with
no marker; the kit's density rules are left to the top's run, since the partition alone has no
TopMetal2 (``signoff/fie_part.toml``). LVS passed with the fill in the layout. The figures are in
``runs/signoff.csv``.

10. W15 and W16: the layout of P21
==================================

W15 (``signoff run signoff/fie_part.toml -j 10``, 16.8 minutes) ran on the first layout of P21
(commit f543805): the core a row in from the north and south edges, the functional repair with
8% of wire capacitance in hand for the fill, and no ``[[retimed]]`` entry (``runs/runs.rst``,
section 15). Its verdict:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 78 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_en_delayed1_tree412/X 318.7 fF (at most 300)
   OPEN  rtl          5 of 6 items passed, 568 s
           fail registers: 59 of 4032 registers' next states differ from the RTL: g_fft_single.u_fft.g_line.u_sdf32.line_valid[0], ... and 54 more [open: tool: ...]
   SIGNOFF FAIL fie_part (not signed off): 27 passed; failed: electrical; open: rtl; not applicable: frozen, rebuilt, levels, goals, faults

Setup +0.282 ns, hold +0.069 ns, power 22.16 mW; DRC (main and extra rules) and LVS passed.

- ``rtl``: without the ``[[retimed]]`` entry, sign-off's register check finds 59 of the 62 valid
  bits of the FFT's delay lines different from the RTL. Synthesis keeps all 62 under their own
  names and polarity (synthesis's ladder of stages: kept, same), and ``make eq-part`` proves the
  placed netlist equal to the RTL, so the item is a fault of the check: it stands in
  ``signoff/pending`` as a ``tool:`` row, and ``make eq-part`` stands in for it.
- ``electrical``: a driver of the partition's scan-enable tree at 318.7 fF in shift mode. The
  shift-mode round of the final stage held only the top's drivers to 270 fF (section 14.3 of
  ``runs/runs.rst``), and the partition's tree nets stayed held, since the flow read this one
  under 300 fF. Both levels' drivers are now held to 270 fF, and the limit is set before the tree
  nets are judged, so that a tree net over it is freed for the repair
  (``flow/common/eco_route.tcl``).

W16 is the partition's run in the release run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean checkout of commit 794f384 (47.7 minutes
for both levels' builds, both sign-offs and the project's own checks):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 521 s
   SIGNOFF FAIL fie_part (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, goals, faults

Every other check passed: setup +0.282 ns, output setup +0.717 ns on ``xout_data[16]``, hold
+0.069 ns, IR drop 0.087% (VDD) and 0.092% (VSS), power 22.16 mW, coverage 100% of lines and
97.6% of branches, mutants 26 of 30 and 18 of 20 in control logic by the design's own bench,
DRC (590 rules; the release leaves the extra rules out over 10,000 cells) and LVS. The one
failure is the register check of section 10, which ``signoff/pending`` lists as a ``tool:`` row;
under the release bars a listed item fails.

11. W17: the layout of P22
==========================

W17 (``signoff run signoff/fie_part.toml -j 8 --record``, 11.6 minutes, signoff 1.6d) ran on
P22's partition (``runs/runs.rst``, section 16): the valid bits of the FFT's delay lines as a
packed vector, the SRAMs' tie cells held in groups of neighbouring pins, and no row in
``signoff/pending``. The last repair session of P22 (functional setup after the shift-mode
round) leaves the partition's DEF and GDS as they were in W17 (the same SHA-256 as W17's
inputs).

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  drc          3 of 3 items passed, 693 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fie_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

- ``rtl``: every register's next state equal to the RTL, with the recoded valid bits.
- Setup +0.353 ns (``w64_re[1]`` into the 64-point twiddle multiply), hold +0.092 ns at the fast
  corner, output setup +0.568 ns (``xout_data[23]``); 0 slew, load or fanout pins over.
- Cell area 445,098 um2 (P21 451,601), 23,251 placed cells, 19,157 synthesised; wire
  1,459,238 um; 0 router violations; DRC 862 rules, 0 markers; LVS passed.
- IR drop 0.087% (VDD and VSS); power 22.09 mW on the workload at the typical corner.
- Coverage 100% of lines and 97.6% of branches by the design's own bench; mutants 28 of 30
  (86.7% by the design's own bench alone) and 17 of 20 in control logic (W16: 26 of 30 and
  18 of 20); sign-off names survivor 12, ``c64_tag_pipe`` never reset
  (``rtl/fie_fft_serial.sv``, line 225), which no test yet tells apart.

W18 is the partition's run in the release run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean checkout of commit d5ecdec (40.4 minutes
for both levels' builds, both sign-offs and the project's own checks). The build's DEF equals
W17's (the same SHA-256), and so do its figures:

.. code-block:: text

   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

12. WE2: the crosstalk ECO's partition
======================================

WE2 (``signoff run signoff/fie_part_eco.toml -j 8 --record``, 14.6 minutes) ran the ECO
configuration on the partition of the crosstalk ECO (``runs/runs.rst``, section 17): the same
limits and shared settings as ``fie_part.toml``, the ECO's DEF and GDS, and a ``frozen`` table
against release 1.2's DEF that keeps logic, placement, pins and outline, with the resized reset
tree buffers, one clock buffer and one buffer that the repair round moved under ``except``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 127 s
           note: placement: frozen.except allows 24 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fie_part-eco: 30 passed; not applicable: rebuilt, levels, faults, record

- ``frozen``: logic 0 changes; 155 cells added, 39 resized, 24 moved, 325 nets rerouted, each
  within its goal (200, 50, 40, 500).
- Setup +0.352 ns, hold +0.092 ns (W17: +0.353 and +0.092); recovery +1.578 ns and removal
  +0.572 ns at the slow corner.
- Cell area 447,948 um2 (W17 445,098); IR drop 0.087%; power 22.10 mW.
- Coverage and mutants as W17, on the same RTL: mutants 28 of 30 and 17 of 20.

W19 and WE3 are the partition's runs in the release run of release 1.3. A clean clone of commit
1c77de2 built both levels of release 1.2 and the ECO (24 minutes; DEFs byte-equal to the working
build's: base d44f3e4d..., ECO 687f3010...), was moved on to commit 383fcac, which changes records
and documents alone, and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` (68
minutes for the four sign-offs and the project's checks on the ECO's layouts):

.. code-block:: text

   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS fie_part-eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal W17's and WE2's (``record`` passed): setup +0.353 and +0.352 ns, hold
+0.092 ns, cell area 445,098 and 447,948 um2.

13. W20 and WE4: release 1.4
============================

W20 and WE4 are the partition's runs in the release run of release 1.4. A clean clone of commit
0313580 built both levels and the ECO from the flow whose router-specific options and commands
now come from ``tools/`` (DEFs byte-equal to release 1.3's: base d44f3e4d..., ECO 687f3010...)
and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` (92 minutes with the build, the
four sign-offs and the project's checks on the ECO's layouts). The commits after 0313580 change
the test targets, CI's script, documents and records alone.

.. code-block:: text

   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS fie_part-eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal W19's and WE3's (``record`` passed): setup +0.353 and +0.352 ns, hold
+0.092 ns, cell area 445,098 and 447,948 um2, power 22.09 and 22.10 mW.

14. W21, WE5, W22 and WE6: release 1.5
======================================

Release 1.5 keeps the partition's RTL and base layout (P22, DEF d44f3e4d...) and changes its ECO
(X3, DEF 5f0322e4..., ``runs/runs.rst``, section 20). W21 and WE5 ran on the working build with
``--record``: W21 passed; WE5 failed only on ``frozen``, whose list named X2's moved cells, and on
the ECO's planned size (624 nets rerouted against 500). Commit 5dcb9b9 names X3's moved cells
and states the plan for release 1.5. W22 and WE6 are the partition's runs in the release run of
release 1.5, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone of
5dcb9b9, which built both levels and the ECO again with byte-equal DEFs:

.. code-block:: text

   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS fie_part-eco: 31 passed; not applicable: rebuilt, levels, faults

- W22: setup +0.353 ns, hold +0.092 ns, cell area 445,098 um2, IR drop 0.087%, power 22.08 mW
  (the bench's activity after the whitening floor).
- WE6: setup +0.354 ns, hold +0.091 ns, cell area 447,890 um2; 145 cells added, 43 resized, 31
  moved, 624 nets rerouted, each within the plan for release 1.5.
- Coverage by the design's bench 100% of lines and 97.6% of branches; mutants 26 of 30 and 17 of
  20 (``runs/mutants.rst``, section 11).


15. WE7, W23 and WE8: release 1.5 on X4
=======================================

X4 is the crosstalk ECO with its glitch measure on the parasitics that sign-off reads, on the same
base layout (``runs/runs.rst``, section 22; DEF 23207064...). WE7 ran on the working build with
``--record`` and passed (30 checks). W23 and WE8 are the partition's runs in the release run of
commit 466beca, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone, whose
DEFs are byte-equal to the working build's (base d44f3e4d..., ECO 23207064...):

.. code-block:: text

   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS fie_part-eco: 31 passed; not applicable: rebuilt, levels, faults

- W23: setup +0.353 ns, hold +0.092 ns, cell area 445,098 um2, IR drop 0.087%, power 22.08 mW.
- WE8: setup +0.354 ns, hold +0.092 ns, cell area 447,515 um2, power 22.09 mW; 139 cells added,
  20 resized, 12 moved, 295 nets rerouted, each within the plan for release 1.5.
- Coverage by the design's bench 100% of lines and 97.6% of branches; mutants 26 of 30 and 17 of
  20 (``runs/mutants.rst``, section 11). WE7, with the partition's own bench counted too, caught
  28 of 30.

16. W24 and WE9: release 1.5 on X5
==================================

X5 leaves the partition's ECO as X4's (``runs/runs.rst``, section 24; DEF 23207064...). W24 and
WE9 are the partition's runs in the release run of commit 316f8a8, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone, whose DEFs are byte-equal to the
working build's (base d44f3e4d..., ECO 23207064...):

.. code-block:: text

   SIGNOFF PASS fie_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS fie_part-eco: 31 passed; not applicable: rebuilt, levels, faults

- W24: setup +0.353 ns, hold +0.092 ns, cell area 445,098 um2, IR drop 0.087%, power 22.08 mW.
- WE9: setup +0.354 ns, hold +0.092 ns, cell area 447,515 um2, power 22.09 mW; 139 cells added,
  20 resized, 12 moved, 295 nets rerouted, each within the plan for release 1.5.
- Coverage by the design's bench 100% of lines and 97.6% of branches; mutants 26 of 30 and 17 of
  20 (``runs/mutants.rst``, section 11).

