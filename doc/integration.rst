.. ============================================================================
.. integration.rst : the engine as the chip's integrator meets it
.. ============================================================================

==========================================
stallion-fie integration notes
==========================================

The frame integration engine ``fie_top`` is a hard block of 3,500.16 x 2,033.64 um in IHP SG13G2,
built at one sample a cycle (``SPC`` = 1). It holds four instances of the partition ``fie_part``
and takes frames on a 16-bit AXI4-Stream in the acquisition clock domain and returns drift
records and readouts on a 32-bit AXI4-Stream in the core clock domain. The ports and packets are
specified in the interface document (``doc/interface.rst``); this document gives what the chip
needs to place, join, time and test the block. Every figure names the run that made it
(``runs/``).

1. Views
========

``make handoff`` builds the views into ``build/handoff/`` (the README lists the files). The
engine comes as GDS, abstract LEF, routed netlist with and without physical cells, SPEF at the
slow, typical and fast corners, and the SDC of the modes ``func`` and ``shift``. The partition
comes as abstract LEF, Liberty at the three corners, GDS, routed netlist and its constraint set,
for a chip that times the engine hierarchically. The SDC files source the sign-off's
``/opt/signoff/sdc.tcl`` for the mean clock arrival at the port registers.

2. Pins
=======

All signal pins lie on the die's edges, on Metal3 and Metal5 on the west and east edges and on
Metal2 and Metal4 on the south edge. The groups are listed below, with the die's origin at its
south-west corner.

==================================================== ====== ======================================
Pins                                                 Edge   Span (um)
==================================================== ====== ======================================
``acq_tdata``, ``acq_tvalid``, ``acq_tlast``,        west   y 963.90 to 1,069.74 (middle band)
``acq_tready``
``res_tdata``, ``res_tvalid``, ``res_tlast``,        east   y 1,583.64 to 1,733.64 (result pocket)
``res_tready``
``clk``, ``acq_clk``, ``rst_n``, ``acq_rst_n``,      south  x 1,480.00 to 2,020.16 (centre column)
``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``
==================================================== ====== ======================================

The supplies ``VDD`` and ``VSS`` are pins on TopMetal2: horizontal straps 4.0 um wide at a pitch
of 75.6 um (first at 30.0 um), which the chip's grid joins from above. The block's own grid runs
on TopMetal1 and TopMetal2 in its channels and joins each partition's TopMetal1 supply pins from
TopMetal2. Static IR drop inside the block is 0.191% (2.29 mV) at the top and 0.076% (0.91 mV)
in a partition, with ideal supplies at the pins (T5 and T6, W6 and W7), against shares of 1.0%
and 2.0% of the requirements' 3%.

3. Keep-out
===========

The north-east corner, 300 x 300 um (x from 3,200.16 um, y from 1,733.64 um), is kept for the
chip's process and temperature monitor. It holds no cell, and Metal1 to TopMetal1 are
obstructed there; the block's TopMetal2 supply straps cross it. The floorplan check
(``make check-final``) finds no cell and no wire below TopMetal2 in it.

4. Clocks
=========

The block has two clocks, ``clk`` (7.81 ns) and ``acq_clk`` (16.0 ns, asynchronous to ``clk``),
and shift mode runs both at 50 ns. Only the input FIFO's Gray pointers and the reset
synchronizers cross between them. The insertion delay from each clock pin to the registers at
the slow corner, from flat timing on sign-off's parasitics (``make insertion-delay``, layouts of
``dbce4e0``, which the release commit ``d9eea3a`` builds unchanged), is given below; the limit is
5.1 ns.

=========== ======== ========= ========= ========= ======================
Clock       Where    Min (ns)  Mean (ns) Max (ns)  SRAM clock pins (max)
=========== ======== ========= ========= ========= ======================
``clk``     top      2.898     2.975     3.065     none
``clk``     u_part0  2.532     2.832     2.981     2.593 ns
``clk``     u_part3  2.540     2.840     2.990     2.601 ns
``acq_clk`` top      2.201     2.213     2.230     none
=========== ======== ========= ========= ========= ======================

The port budgets of the interface document count from the mean clock arrival at the port
registers, so a chip that budgets the streams from the clock pins adds about 3.0 ns (``clk``)
and 2.2 ns (``acq_clk``) of latency at the slow corner. The SPEF and the SDC give the other
corners.

5. Resets
=========

``rst_n`` (core) and ``acq_rst_n`` (acquisition) are asserted asynchronously and released
through synchronizers inside the block; either may be asserted alone, in mid-traffic, with the
outcomes of interface section 4.4. ``acq_tready`` is 0 from the assertion of either reset until
both domains are out of reset, and ``res_tvalid`` is 0 while ``rst_n`` is asserted. No order of
release is required, and both may be released in the same cycle (specification, section 7.3).
``test_mode`` may change only while ``rst_n`` is asserted; in test mode every flop's reset comes
from the ``rst_n`` pin.

6. Timing
=========

The block was signed off at 7.81 ns at the slow corner (1.08 V, 125 C), with 5% derates and
uncertainties of 0.25 ns (``clk``) and 0.45 ns (``acq_clk``) on setup and 0.05 ns on hold. The
acquisition ports are budgeted at 6.4 ns of input and output delay on ``acq_clk``, the result
ports at 3.9 ns on ``clk``. In T5 and T6 the top's worst setup slack is +0.510 ns (slow corner)
and its worst hold slack +0.131 ns (fast corner), and flat timing of both levels (F3) meets in
both modes at both corners. The partition's port budgets were set once from flat run F2 and the
partition was built and signed off with them (W6, and W7 with the release bars); the budget
record (``doc/budgets.rst``, section 5, and ``runs/budgets.csv``) gives each port group's budget
before and after and its flat slack in each instance. A chip that times the engine with the
partition's Liberty views uses that constraint set. The views hold each corner's delays: each
was written in a run of its own, with that corner's Liberty alone loaded. The budgets bind the
partition, not the engine's own logic: in F3 the pixel inputs of ``u_part2`` and ``u_part3``
take 2.77 ns outside against their 2.4 ns, and meet by 3.80 ns.

7. Power
========

The workload run of the full-chip bench (four frames, a window and a readout) draws 129.6 mW at
the typical corner (1.20 V, 25 C), of which the four partitions take 86.6 mW, from
sign-off's activity-based analysis in T5 and T6. Leakage is 0.01 mW at that corner.

8. Test
=======

The block has full scan in ten chains, ``scan_in[9:0]`` to ``scan_out[9:0]``, shifted at 50 ns
with ``test_mode`` at 1 and ``scan_en`` at 1. Chains 0 to 7 each hold 653 of the top's flops and
one partition chain of 2,018 (2,671 in all), chain 8 holds 650 more flops of the top's core
domain and chain 9 the 335 flops of the acquisition domain. Every chain shifts on the routed
netlists (``make scan-flush-top``, 10 of 10). ``scan_en`` and ``test_mode`` are not registered;
``func`` holds both at 0.

9. Throughput
=============

At ``SPC`` = 1 a frame takes 16,119 core cycles, 125.9 us at 128 MHz, which is 32.5 Mpixel/s.
The acquisition stream delivers up to 62.5 Mpixel/s, so ``acq_tready`` holds it to about half
of that rate; no frame is dropped. A readout of the accumulator (4,097 words) holds frame
processing while it is sent, and a stalled ``res_tready`` stops the engine between frames.

10. Open and unchecked
======================

The die is 7.12 mm2 at 1.72:1, against the requirements' 7 mm2 and about 1.6:1, and the top's
sign-off ends OPEN on that goal (T5), and its release run fails on it (T6); the partition is
signed off, also with the release bars (W7). The kit's extra DRC rules, which a release of over
10,000 cells leaves out, passed at the top in a run of their own (T7) and in the partition's W6.
No density rules were checked at either level, since the layout has no metal fill: the chip's
fill and density check must cover the block. The list of open items with their causes is
``signoff/pending``.
