.. ============================================================================
.. budgets.rst : budget record of the partition's port groups
.. ============================================================================

==========================================
stallion-fie budget record
==========================================

1. What is recorded
===================

The partition ``fie_part`` is built once, with one abstract and one constraint set, and placed
four times. Its constraints give each port a budget: the share of the period that the logic
outside the partition may take, counted from the mean clock arrival at the partition's
registers (the specification, section 9: 50% of the period on inputs and outputs at the start,
that is 3.905 ns of the 7.81 ns clock in ``func`` and 25 ns of the 50 ns shift clock in
``shift``, with 0 ns as the hold-side delay).

The budgets are judged by timing both levels flat (``make flat-timing``,
``flow/fie_top/flat_timing.tcl``): the top's final netlist with the partition's routed netlist in
each of the four instances, the partition's sign-off parasitics read once per instance
(``read_spef -path``), the top's sign-off parasitics, in ``func`` and ``shift``, at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with sign-off's 5% derates and the
requirements' uncertainties. For each instance and port group the script reports the worst
setup and hold slack of the paths through the group's pins, and the delay that the top spends
outside the instance on the worst path, in the terms of the partition's port delays. Every
row, per instance, mode and corner, is in ``runs/flat_timing.csv``, which the script writes.

Sections 2 and 3 hold the record's first column, "before": the budgets that the partition was
built and signed off with, against the flat results. The plan sets the budgets once from the
worst of the four placed contexts: section 5 gives the budgets set from run F2, the "after"
column, and the flat slack of run F3 on the layouts built with them. ``runs/budgets.csv``
(written by ``make budget-record``, ``flow/fie_top/budget_record.py``, from the tables of F2 and
F3) holds the same for each mode, port group and instance.

2. Before: starting budgets against the first flat run
======================================================

Run F1: ``make flat-timing`` on the layouts built from commit dace8bb and unchanged since (the
top's stage ``final``, the partition of W4), with the parasitics of sign-off runs T3 (top) and
W4 (partition). The
figures are the worst of the four instances. Setup is read at the slow corner and hold at the
fast corner, in ``func``; "outside" is the top's share of the worst setup path at the slow
corner, against the budget of 3.905 ns.

========== ===== ============= =========== ========== ============ ===========================
Group      Dir   Budget (ns)   Setup (ns)  Hold (ns)  Outside (ns) Endpoints (one instance)
========== ===== ============= =========== ========== ============ ===========================
``ctl_*``  in    3.905 / 0     +4.585      +0.189     1.466        25
``sts_*``  out   3.905 / 0     none        none       none         0: ``sts_busy`` has no load
``win_*``  in    3.905 / 0     +3.591      +0.288     2.347        30
``pix_*``  in    3.905 / 0     +3.704      +0.318     2.777        19
``xin_*``  in    3.905 / 0     +4.425      +0.256     1.529        65
``xout_*`` out   3.905 / 0     +0.424      +0.407     5.788        670
``rst_n``  in    3.905 / 0     +4.901      +0.560     1.643        1
scan       in    3.905 / 0     +1.174      +0.227     5.120        2 (``func``), 5,364 (``shift``)
scan       out   3.905 / 0     +3.589      +0.389     1.641        2
========== ===== ============= =========== ========== ============ ===========================

The whole flat design, worst path of each mode and corner (run F1):

====== ======== ============ ===========
Mode   Corner   Setup (ns)   Hold (ns)
====== ======== ============ ===========
func   slow     +0.120       +0.204
func   fast     +2.232       +0.076
shift  slow     +4.974       +0.204
shift  fast     +6.793       +0.076
====== ======== ============ ===========

Every boundary path meets setup and hold in both modes at both corners. The worst setup path
of the flat design lies inside ``u_part0`` (a stage of the FFT, +0.120 ns, against +0.122 ns
in the partition's own sign-off), and the worst hold path runs from the top's window table to
``scan_out[1]`` (+0.076 ns).

3. Before at SPC = 1: run F2
============================

Run F2: ``make flat-timing`` on the layouts of ``caf175c`` (the top of P10 and the partition of
P9), with the parasitics of sign-off runs T4 (top) and W5 (partition), as in section 2. The
budgets are those that the partition was built with, unchanged. The figures are the worst of
the four instances; setup and "outside" are read in ``func`` at the slow corner, hold at the
fast corner, and the shift-mode setup of the scan inputs at the slow corner.

========== ===== ============= =========== ========== ============ ===========================
Group      Dir   Budget (ns)   Setup (ns)  Hold (ns)  Outside (ns) Endpoints (one instance)
========== ===== ============= =========== ========== ============ ===========================
``ctl_*``  in    3.905 / 0     +4.276      +0.209     1.940        25
``sts_*``  out   3.905 / 0     +3.782      +0.565     2.243        1
``win_*``  in    3.905 / 0     +4.363      +0.201     1.915        15
``pix_*``  in    3.905 / 0     +4.590      +0.227     1.895        19
``xin_*``  in    3.905 / 0     +4.858      +0.222     1.234        33
``xout_*`` out   3.905 / 0     +1.234      +0.670     4.519        419
``rst_n``  in    3.905 / 0     +3.858      +0.660     2.727        1
scan       in    3.905 / 0     +1.029      +0.195     5.567        2 (``func``), 4,038 (``shift``)
scan       out   3.905 / 0     +2.179      +0.289     2.609        2
========== ===== ============= =========== ========== ============ ===========================

The whole flat design, worst path of each mode and corner (run F2):

====== ======== ============ ===========
Mode   Corner   Setup (ns)   Hold (ns)
====== ======== ============ ===========
func   slow     +0.303       +0.209
func   fast     +2.423       +0.065
shift  slow     +4.727       +0.209
shift  fast     +6.692       +0.065
====== ======== ============ ===========

Every boundary path meets setup and hold in both modes at both corners. The worst setup path
lies inside ``u_part2`` (a work SRAM's read data into its register, +0.303 ns, as in W5), and the
worst hold path runs from the top's window table to ``scan_out[2]`` (+0.065 ns). ``xout_*``
still takes more than its budget outside (4.52 ns, against 5.79 ns at ``SPC`` = 2) and meets by
1.23 ns; ``sts_busy`` now has a load, the sequencer's schedule fault. The budgets are not yet
set from this run, so there is no "after" column.

4. Reading the record
=====================

The notes below read the first run, F1, at ``SPC`` = 2.

- ``xout_*`` is the only group whose outside delay exceeds its budget: the crossbar and the
  routes to the far partitions take up to 5.79 ns against 3.905 ns. The paths still meet,
  +0.424 ns at the slow corner, since the partition's own side of these outputs is a register
  and a short wire, well inside its half. A budget set from this run would give ``xout_*``
  about 5.8 ns outside and the partition some 2 ns, which its output registers meet.
- ``win_*`` and ``pix_*`` take 2.3 to 2.8 ns of their 3.9 ns; ``ctl_*``, ``xin_*`` and
  ``rst_n`` under 1.7 ns.
- In ``func``, the scan inputs reach two endpoints, the scan data pins of the first flop of
  each of the instance's two chains, whose checks stay while ``scan_en`` is held at 0; the
  top's chain segment takes 5.1 ns outside and the paths meet by 1.17 ns. In ``shift`` the
  scan group reaches 5,364 endpoints in each instance and meets by 12.9 ns or more.
- At ``SPC`` = 2 ``sts_busy`` was read in the top only by an assertion of the frame sequencer,
  so synthesis left it without a load and no path was timed through it.

5. After: the budgets set from run F2, and run F3
=================================================

The budgets were set once, from run F2 (section 3), in ``constraints/fie_part/func.sdc`` and
``constraints/fie_part/shift.sdc`` (commit ``a49eb62``): for each port group, the worst time
used outside the partition by any of the four instances at the slow corner, plus a margin of
0.5 ns, rounded up to 0.1 ns. The margin, about 6% of the period, is what the top's layout may
still add to a group once the partition is rebuilt; F3 below shows where it added more. The
sign-off entries
(``[[timing.port]]`` in ``signoff/fie_part.toml``) hold the partition to the same budgets.

Two budgets stay as they were, and one has no measurement behind it:

- The hold side stays 0 ns for every group: the least outside delay that F2 measured was
  0.014 ns (``ctl_*`` at the fast corner), so any margin gives 0.
- In ``shift`` the ports other than the scan enable and scan inputs take the functional budgets:
  they are the same ports and wires. The scan enable and scan inputs take their own shift-mode
  figure, 27.597 ns (the top's budget of half the 50 ns period on its own scan ports, and its
  buffering), plus 0.5 ns: 28.1 ns.
- ``rst_n`` has no timed path in ``shift`` (the reset wrappers take the pin straight through
  with ``test_mode`` at 1), so its shift budget of 3.3 ns is the functional one, not a
  measurement.

The partition was then built again (P11), the top on its views (P12), both signed off with this
one constraint set and the one abstract in all four places (W6 SIGNOFF PASS, T5 OPEN on the die
goal alone), and flat timing was run again.

Run F3: ``make flat-timing`` on the layouts of ``dbce4e0`` (P11 and P12), with the parasitics of
sign-off runs W6 (partition) and T5 (top), as in section 2. The figures are the worst of the four
instances: outside delays and setup at the slow corner in ``func``, hold the worst of both
corners.

========== ===== ============== ============== ============= ============= ========== ==========
Group      Dir   Before (ns)    After (ns)     Outside F2    Outside F3    Setup F3   Hold F3
========== ===== ============== ============== ============= ============= ========== ==========
``ctl_*``  in    3.905 / 0      2.5 / 0        1.940         2.299         +3.787     +0.356
``sts_*``  out   3.905 / 0      2.8 / 0        2.243         2.289         +3.850     +0.397
``win_*``  in    3.905 / 0      2.5 / 0        1.915         2.268         +4.340     +0.308
``pix_*``  in    3.905 / 0      2.4 / 0        1.895         **2.769**     +3.796     +0.308
``xin_*``  in    3.905 / 0      1.8 / 0        1.234         1.700         +4.413     +0.360
``xout_*`` out   3.905 / 0      5.1 / 0        4.519         4.534         +1.501     +0.386
``rst_n``  in    3.905 / 0      3.3 / 0        2.727         2.144         +4.469     +0.764
scan       in    3.905 / 0      6.1 / 0        5.567         5.255         +1.315     +0.192
scan       out   3.905 / 0      3.2 / 0        2.609         2.650         +2.595     +0.380
========== ===== ============== ============== ============= ============= ========== ==========

In ``shift`` the scan inputs and the scan enable went from 25 / 0 to 28.1 / 0 ns, and used
27.597 ns (F2) and 27.805 ns (F3) outside, with a flat setup slack of +14.301 ns in F3; every
other group kept its functional figures, with over 43 ns of setup slack.

The whole flat design, worst path of each mode and corner (run F3):

====== ======== ============ ===========
Mode   Corner   Setup (ns)   Hold (ns)
====== ======== ============ ===========
func   slow     +0.255       +0.205
func   fast     +2.447       +0.081
shift  slow     +4.935       +0.205
shift  fast     +6.755       +0.081
====== ======== ============ ===========

Every boundary path meets setup and hold in both modes at both corners, and the worst paths of
the whole design lie inside the partitions: setup in a partition's FFT twiddle multiply
(+0.255 ns, as in W6) and hold from ``xin_q`` into a work SRAM's data input (+0.081 ns, W6 +0.083 ns).

What F3 shows about the budgets:

- ``pix_*`` of ``u_part2`` and ``u_part3`` takes 2.769 ns outside against its new budget of
  2.4 ns, 0.37 ns over, and still meets by 3.80 ns, since the partition's side of those inputs
  is a register. The budgets bind the partition only. The top is timed with the partition's
  Liberty views, whose setup arcs on these pins leave some 4 ns, so no constraint of the top
  holds its share to the budget, and the top's new layout (P12, the channel through the peak
  tracker's fence) made the pixel routes to the north partitions 0.87 ns longer. The budget is
  not set again: the plan sets it once. A budget that the top must hold too would need the top's
  own constraints to carry it; the record lists the overrun instead.
- ``xin_*`` takes 1.700 ns of its 1.8 ns, ``ctl_*`` 2.299 of 2.5 and ``win_*`` 2.268 of 2.5:
  within their budgets, with less margin than the 0.5 ns they were set with.
- ``rst_n`` and the scan inputs use less than in F2.

6. Release 1.1: the budgets of the new floorplan
================================================

Release 1.1 moved every port window to the partition edge that faces the middle band, at the
partition's inner corner (the specification, sections 4.4 and 5.2), so the top's paths to the
partitions changed and the budgets were set again, twice as the plan asks: first from the
four placed contexts of the new floorplan, then from flat timing of the layouts built with
those budgets. Each time a group's budget is its worst outside delay at the slow corner over
the four instances, plus 0.5 ns, rounded up to 0.1 ns; the hold side stays 0 ns.

- Run F4: ``make flat-timing FLAT_STAGE=eco`` on the layouts of commit ``186a933``: the top's
  stage ``eco`` (placed, with its clock tree and repairs, parasitics estimated from the
  placement) and the routed partition with its sign-off parasitics. Budgets set from it in
  commit ``11d9785``.
- Run F5: ``make flat-timing`` on the layouts of ``11d9785`` (P17), with the sign-off parasitics
  of both levels. Budgets set from it in commit ``6d359c8``.
- Run F6: ``make flat-timing`` on the layouts of ``cf07362`` (P19), with the parasitics of
  sign-off runs W12 (partition) and T9 (top): the flat slack after.

The figures below are the worst of the four instances in ``func``: outside delays and setup at
the slow corner, hold at the fast corner. Before is release 1.0's set.

========== ===== ======= ======= ======= =========== =========== =========== ========= ========
Group      Dir   Before  F4 set  F5 set  Outside F4  Outside F5  Outside F6  Setup F6  Hold F6
========== ===== ======= ======= ======= =========== =========== =========== ========= ========
``ctl_*``  in    2.5     1.8     1.7     1.277       1.132       0.879       +5.007    +0.198
``sts_*``  out   2.8     2.3     2.2     1.778       1.621       1.612       +4.764    +0.409
``win_*``  in    2.5     1.6     1.6     1.086       1.037       1.017       +5.324    +0.322
``pix_*``  in    2.4     1.7     1.6     1.161       1.083       0.928       +5.123    +0.256
``xin_*``  in    1.8     1.4     1.3     0.867       0.755       0.741       +5.341    +0.243
``xout_*`` out   5.1     5.1     5.3     4.505       4.741       4.983       +0.844    +0.501
``rst_n``  in    3.3     1.7     1.9     1.131       1.327       1.412       +4.946    +0.550
scan       in    6.1     5.2     4.9     4.624       4.394       4.393       +1.814    +0.193
scan       out   3.2     4.4     3.7     3.871       3.191       1.926       +3.638    +0.486
========== ===== ======= ======= ======= =========== =========== =========== ========= ========

In ``shift`` the scan inputs and the scan enable went from 28.1 ns (release 1.0) to 28.1 (F4)
and 28.3 ns (F5), and used 27.577, 27.780 and 27.376 ns outside in F4, F5 and F6, with a flat
setup slack of +18.132 ns in F6; every other group keeps its functional budget. Every group of
every instance is within its budget in F6, and ``runs/budgets.csv`` (``make budget-record``)
holds each mode, group and instance for each rebudget.

The whole flat design, worst path of each mode and corner (run F6):

====== ======== ============ ===========
Mode   Corner   Setup (ns)   Hold (ns)
====== ======== ============ ===========
func   slow     +0.226       +0.250
func   fast     +2.443       +0.081
shift  slow     +4.842       +0.250
shift  fast     +6.803       +0.081
====== ======== ============ ===========

The worst setup path lies inside ``u_part1``'s FFT twiddle multiply, as in W12 (+0.227 ns), and
the worst hold path from a whitening stage's register to the top's ``scan_out[0]``.

The top's share. In release 1.0 the budgets bound the partition only: the top is timed with the
partitions' Liberty views, whose setup at an input pin lies some 1 ns after the partition's
clock edge, so F3's pixel inputs of ``u_part2`` and ``u_part3`` used 2.769 ns against 2.4 ns and
nothing failed. From release 1.1 the top's constraints (``constraints/fie_top/func.sdc`` and
``shift.sdc``, section "Partition budgets: the top's share") read each input budget from the
partition's constraints of the same mode and put a data check on every partition input pin,
against the partition's clock pin, that requires the top's data by the clock's arrival there,
plus the mean clock arrival at the partition's registers (which the partition's flow writes
beside each timing view), plus the budget. The top's flow repairs against these checks and
sign-off times them. A top that exceeds a budget fails: on the release 1.0 layouts, with their
budgets, ``signoff run signoff/fie_top.toml --only slack`` failed setup at the slow corner in
both modes, worst ``u_part2/pix_data[2]`` at -0.570 ns (2.970 ns used against 2.4 ns), 15
endpoints in ``func``, where the same layout had met by +0.510 ns before; with budgets that the
layout meets (pixels at 3.0 ns in a scratch copy of the partition's constraints) it passed.
The output budgets need a startpoint at the partition's pin apart from the view's own arcs,
which sign-off does not accept on an inner pin; flat timing holds them: ``make flat-timing``
counts a group whose outside delay exceeds its budget as a miss, inputs and outputs alike.
