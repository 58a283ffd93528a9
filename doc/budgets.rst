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

The table below is the record's first column, "before": the budgets that the partition was
built and signed off with, against the flat results. The plan sets the budgets once from the
worst of the four placed contexts; no budget has been changed yet, so there is no "after"
column.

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
