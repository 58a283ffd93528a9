.. ============================================================================
.. integration.rst : the engine as the chip's integrator meets it
.. ============================================================================

==========================================
stallion-fie integration notes
==========================================

The frame integration engine ``fie_top`` is a hard block of 3,416.16 x 2,048.76 um (6.999 mm2,
1.667:1) in IHP SG13G2, built at one sample a cycle (``SPC`` = 1). It holds four instances of
the partition ``fie_part`` and takes frames on a 16-bit AXI4-Stream in the acquisition clock
domain and returns drift records and readouts on a 32-bit AXI4-Stream in the core clock domain.
The ports and packets are specified in the interface document (stallion-fie interface); this
document gives what the chip needs to place, join, time and test the block. Every figure names
the run that made it (``runs/``). The layouts of release 1.2 are those of layout run P22 (the
release commit that the README names), judged by sign-off runs W17 (partition) and T16 (top);
P22 changes P21's tie cells and last repair, not its outlines. The outline, keep-out and fill
notes below are of P21 and P22; the clock, timing, power and test figures are still those of
release 1.1's layouts (P19, runs W12 and T9) where they name those runs, and the release 1.2
runs' figures are in the README and ``runs/signoff.csv``.

Release 1.3 is release 1.2 with a crosstalk ECO on both levels' routed databases (section 10).
Its views replace release 1.2's; the pins, outlines, LEF abstracts and constraints do not
change.

1. Views
========

``make handoff`` builds the views into ``build/handoff/`` (the README lists the files). The
engine comes as GDS, abstract LEF, routed netlist with and without physical cells, SPEF at the
slow, typical and fast corners, and the SDC of the modes ``func`` and ``shift``. The partition
comes as abstract LEF, Liberty at the three corners, GDS, routed netlist and its constraint set,
for a chip that times the engine hierarchically. Each Liberty view was written in a session of
its own, with that corner's Liberty alone loaded, and beside each lies a file of the same name
with the suffix ``.arrival`` that gives the mean clock arrival at the partition's registers from
its ``clk`` pin at that corner. The hand-off also holds the budget record and the flat timing
table. The SDC files source the sign-off's ``/opt/signoff/sdc.tcl`` for the mean clock arrival
at the port registers.

2. Pins
=======

2.1 Engine
----------

All signal pins of the engine lie on the die's edges, on Metal3 and Metal5 on the west and east
edges and on Metal2 and Metal4 on the south edge. The groups are listed below, with the die's
origin at its south-west corner.

==================================================== ====== ======================================
Pins                                                 Edge   Span (um)
==================================================== ====== ======================================
``acq_tdata``, ``acq_tvalid``, ``acq_tlast``,        west   y 929.88 to 1,118.88 (middle band)
``acq_tready``
``res_tdata``, ``res_tvalid``, ``res_tlast``,        east   y 1,598.76 to 1,748.76 (result pocket)
``res_tready``
``clk``, ``acq_clk``, ``rst_n``, ``acq_rst_n``,      south  x 1,558.08 to 1,858.08 (south column)
``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``
==================================================== ====== ======================================

The supplies ``VDD`` and ``VSS`` are pins on TopMetal2: horizontal straps 4.0 um wide at a pitch
of 75.6 um (first at 30.0 um) over the whole die, which the chip's grid joins from above. The
block's own grid has TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, over its own areas,
joined to the cell rails on Metal1, and joins each partition's TopMetal1 supply pins from
TopMetal2. Static IR drop inside the block is 0.164% (1.97 mV) in the top (T9) and 0.137% in a
partition (W12), with ideal supplies at the pins, against shares of 1.0% (top) and 2.0%
(partition) of the requirements' 3%.

2.2 Partitions
--------------

The one abstract of ``fie_part`` (1,558.08 x 929.88 um) is placed four times, as listed below.
Each window lies at the partition's inner corner on the middle band; the windows are given in
the die's coordinates.

=========== ===================== ============= ======================= =====================
Instance    Origin (um)           Orientation   Window (um)             On
=========== ===================== ============= ======================= =====================
u_part0     (0, 0)                R0            x 1,484.2 to 1,555.8    band's south edge
u_part1     (1,858.08, 0)         MY            x 1,860.4 to 1,932.0    band's south edge
u_part2     (0, 1,118.88)         MX            x 1,484.2 to 1,555.8    band's north edge
u_part3     (1,558.08, 1,118.88)  R180          x 1,560.4 to 1,632.0    band's north edge
=========== ===================== ============= ======================= =====================

In R0 all 136 signal pins of the partition lie on its north edge, x 1,484 to 1,556 um, on
Metal2 and Metal4, one every two tracks on each layer; the two TopMetal1 straps that cross that
span have no pin under them. The supply pins are TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um. The abstract declares ``SYMMETRY X Y``. Its obstructions on Metal2 to Metal5 end at the
outline, so that the pins can be reached. ``u_part2`` and ``u_part3`` abut at x = 1,558.08 um,
their inner edges, where the partition keeps its cells three sites and its wires 0.5 um (Metal1
to Metal5) from the edge.

2.3 Outlines
------------

Each level's abstract bounds every shape of its GDS. ``make outline-gds``
(``tests/floorplan/outline_gds.py``) reads each level's streamed and filled GDS flat and fails on
any shape of any layer past the outline that its abstract declares (ORIGIN and SIZE), and on a
boundary shape that differs from it. On layouts P21 and P22 it finds none in either GDS: on
P22, 41 layers read in the partition's, 46 in the top's (``runs/outline_gds.txt``). On P20's GDS it failed on 16 and
17 layers: cell rails, active and p+ implant 0.22 um past the north and south edges, the grid's
via stacks and the partitions' TopMetal1 strap ends up to 0.63 um, and the n-well of the top's
own rows 0.24 um past its west and east edges (``runs/outline_gds_p20.txt``). From P21 each
level's core, which the rows and the grid follow, keeps a row from the north and south edges
and, at the top, a site from the west and east edges (``runs/runs.rst``, section 15.1). The chip
may abut the block to its neighbours with no clearance of the block's own.

3. Keep-out
===========

The north-east corner, 300 x 300 um (x 3,116.16 to 3,416.16 um, y 1,748.76 to 2,048.76 um), is
kept for the chip's process and temperature monitor. It holds no cell, and Metal1 to TopMetal1
are obstructed there; the block's TopMetal2 supply straps cross it. The floorplan check (``make
check-floorplan`` after placement, ``make check-final`` on the routed top) looks for any cell and
any wire below TopMetal2 in it. On the routed top of P19 it finds no cell and no wire or pin
below TopMetal2 there, and every layer below TopMetal2 obstructed. The database holds cell
outlines, not their layers: ``make keep-out-gds`` reads the streamed and filled GDS, flat, and
fails on any shape below TopMetal2 in the corner. On the GDS of P19 it failed: the n-well and p+ implant of
``u_part3``'s edge cells reached 0.24 um into the keep-out. From P20 the partition's rows keep
one site free along that edge; on P21 and P22 the check reads 41 layers and finds no shape in the corner
(``runs/keep_out_gds.txt``). Neither the top's nor the partitions' fill enters the keep-out.

4. Clocks
=========

The block has two clocks, ``clk`` (7.81 ns) and ``acq_clk`` (16.0 ns, asynchronous to ``clk``),
and shift mode runs both at 50 ns. Only the input FIFO's Gray pointers and the reset
synchronizers cross between them. ``clk`` enters at the south edge under the south column, and
``acq_clk`` has a tree of its own at the west end of the band.

The partitions' ``clk`` pins, in their windows, are driven by a branch of their own: a buffer
beside the port, one at the middle of the four pins, and a leaf buffer 20 um into the band
beside each pin. The top's own registers are clocked with the partitions' registers, at the
arrival on the partitions' ``clk`` pins plus the partition's mean clock arrival, which its
``.arrival`` file gives at each corner. On the partition's layout of P19, sign-off run W12 gives
a clock latency of 2.873 ns at its registers, with a skew of 0.220 ns. Delay buffers at the root
of the top's tree make up the difference, or, where the top's tree is the longer, delay buffers
in the partitions' branch.

The insertion delay from each clock pin to the registers at the slow corner, from flat timing
on sign-off's parasitics (``make insertion-delay``), is given below; the limit is 5.1 ns.

=========== ======== ============= ============== ============= =====================
Clock       Where    Min (ns)      Mean (ns)      Max (ns)      SRAM clock pins (max)
=========== ======== ============= ============== ============= =====================
``clk``     top      3.300         3.386          3.459         none
``clk``     u_part*  3.166 - 3.175 3.518 - 3.526  3.680 - 3.688 3.301 - 3.309
``acq_clk`` top      2.242         2.262          2.298         none
=========== ======== ============= ============== ============= =====================

The figures come from ``make insertion-delay`` on the layouts of P19, with the parasitics of
sign-off runs W12 and T9; a partition's row gives the least and the most of the four instances.
The latest sink is the reference SRAM's read register in ``u_part0``. The port budgets of the
interface document count from the mean clock arrival at the port registers, so a chip that
budgets the streams from the clock pins adds that latency: at the slow corner the top's
registers have a mean arrival of 3.386 ns on ``clk`` and 2.262 ns on ``acq_clk`` (above), and
sign-off run T9 gives a clock latency of 3.224 ns at the top's registers, with a skew of
0.152 ns and a port skew of 0.082 ns. The SPEF and the SDC give the other corners.

5. Resets
=========

``rst_n`` (core) and ``acq_rst_n`` (acquisition) are asserted asynchronously and released
through synchronizers inside the block; either may be asserted alone, in mid-traffic, with the
outcomes of interface section 4.4. ``acq_tready`` is 0 from the assertion of either reset until
both domains are out of reset, and ``res_tvalid`` is 0 while ``rst_n`` is asserted. No order of
release is required, and both may be released in the same cycle (specification, section 7.3).
Hold ``acq_rst_n`` low for at least one ``acq_clk`` period: a pulse of about 100 ps that ends at
an ``acq_clk`` edge can leave the synchronizer of the in-packet flag settling to 1 at the only
edge where it would be seen, and the first packet after it is then discarded (design review,
C2).
``test_mode`` may change only while ``rst_n`` is asserted; in test mode every flop's reset comes
from the ``rst_n`` pin.

6. Timing
=========

The block is timed for sign-off at 7.81 ns at the slow corner (1.08 V, 125 C), with 5% derates
and uncertainties of 0.25 ns (``clk``) and 0.45 ns (``acq_clk``) on setup and 0.05 ns on hold. The
acquisition ports are budgeted at 6.4 ns of input and output delay on ``acq_clk``, the result
ports at 3.9 ns on ``clk``. On the layouts of P19 both sign-off runs pass. Their worst slacks
are listed below.

====== ========== ======== ============================= ==================
Run    Level      Checks   Setup, func, slow (ns)        Hold, fast (ns)
====== ========== ======== ============================= ==================
W12    fie_part   28       +0.227                        +0.085
T9     fie_top    30       +0.353                        +0.131
====== ========== ======== ============================= ==================

In shift mode T9's worst setup slack is +0.421 ns at the slow corner, and its checks include the
top's share of the partitions' input budgets.

Flat timing of both levels on these layouts, run F6, meets in ``func`` by +0.226 ns (setup) and
+0.250 ns (hold) at the slow corner and by +2.443 ns and +0.081 ns at the fast corner.

The partition's port budgets count from the mean clock arrival at its registers. They were set
twice, each time from each group's worst outside delay at the slow corner plus 0.5 ns: from
flat run F4, the four placed contexts of the release 1.1 floorplan, and from flat run F5 on the
layouts built with F4's budgets. The budgets of F5 are in force. Both sets are listed below, in
ns.

============== ====== ========== ========== ========== ==========
Group          Dir    F4 func    F4 shift   F5 func    F5 shift
============== ====== ========== ========== ========== ==========
``ctl_*``      in     1.8        1.8        1.7        1.7
``win_coef``   in     1.6        1.6        1.6        1.6
``pix_*``      in     1.7        1.7        1.6        1.6
``xin_*``      in     1.4        1.4        1.3        1.3
``rst_n``      in     1.7        1.7        1.9        1.9
``scan_in``    in     5.2        28.1       4.9        28.3
``scan_en``    in     held at 0  28.1       held at 0  28.3
``sts_busy``   out    2.3        2.3        2.2        2.2
``xout_*``     out    5.1        5.1        5.3        5.3
``scan_out``   out    4.4        4.4        3.7        3.7
============== ====== ========== ========== ========== ==========

In run F6 every port group of every instance is within its budget. The budget record
(stallion-fie budget record, section 6) gives each port group's budget before and after and
its flat slack in each instance.

The top's constraints hold the top's share of each input budget. Each partition input pin gets a
data check against the rising edge at the partition's ``clk`` pin, which requires the data by the
``clk`` pin's arrival plus the partition's mean clock arrival plus the budget. The budgets are
read from the partition's SDC of the same mode, and the mean clock arrival from the ``.arrival``
file beside the partition's Liberty view, so a chip that times the engine with the partition's
Liberty views keeps each ``.arrival`` file beside its view; with propagated clocks the top's
constraints stop if it is missing. On the release 1.0 layouts these checks fail at the slow corner
in both modes, worst at ``u_part2/pix_data[2]`` (2.970 ns against the 2.4 ns budget of that
release), which the view's own setup checks did not catch. The outputs' share is held by flat
timing alone (``make flat-timing``), which counts a port group whose outside delay exceeds its
budget as a miss, for outputs as for inputs.

7. Power
========

The workload run of the full-chip bench (four frames, a window and a readout) draws 129.5 mW at
the typical corner (1.20 V, 25 C), of which the four partitions take 87.2 mW, from sign-off's
activity-based analysis in T9.

8. Test
=======

The block has full scan in ten chains, ``scan_in[9:0]`` to ``scan_out[9:0]``, shifted at 50 ns
with ``test_mode`` at 1 and ``scan_en`` at 1. Chains 0 to 7 each run through 653 of the top's
flops into one partition chain of 2,018 (2,671 in all), chain 8 holds the other 650 flops of the
top's core domain and chain 9 the 335 flops of the acquisition domain, 22,353 scan flops in all.
On the routed netlists of P19 ``make scan-flush-top`` shifts a random pattern through every
chain and passes on all 10, with every scan flop on a chain, and ``make scan-flush-part`` passes
on both chains of the partition. ``scan_en`` and ``test_mode`` are not registered; ``func``
holds both at 0.

9. Throughput
=============

At ``SPC`` = 1 a frame takes 16,119 core cycles, 125.9 us at 128 MHz, which is 32.5 Mpixel/s.
The acquisition stream delivers up to 62.5 Mpixel/s, so ``acq_tready`` holds it to about half
of that rate; no frame is dropped. A readout of the accumulator (4,097 words) holds frame
processing while it is sent, and a stalled ``res_tready`` stops the engine between frames.

10. Crosstalk ECO of release 1.3
================================

Release 1.3 cures the nets ahead of reset, clock and scan-enable pins that switching neighbours
could pull past the receivers' noise margin (stallion-fie specification, section 10), by an ECO
on release 1.2's routed databases (``runs/runs.rst``, section 17). The changes that the chip
sees in the views are listed below.

- Engine GDS, netlists and SPEF: 177 buffers added at the top (4 of them clock buffers of size
  16 on the ``acq_clk`` branch ``clknet_8_2_0_acq_clk`` and on the partitions' clock trunk), 39
  resized, 19 moved; 364 nets routed again.
- Partition GDS and netlist: 155 cells added (77 buffers and 65 tie cells among them), 39
  resized, 24 moved; 325 nets routed again; cell area 447,948 um2 (69.97% of the core).
- Partition Liberty views: at the slow corner the clock-to-output arcs change by up to 0.15 ns
  at large loads, the input checks by up to 0.06 ns and the latest clock insertion by 0.09 ns (a
  clock buffer made size 8); the mean clock arrival at the registers moves by 0.2 ps. The top's
  ECO and sign-off run on these views, and flat timing on both ECO layouts is in
  ``runs/eco/flat_timing.csv``.
- The partitions' clock comes one buffer later at the top than in release 1.2, which the top's
  repair round and sign-off take into account.

10.1 Release 1.4
----------------

Release 1.4 keeps release 1.3's layouts, so no view changes: GDS, LEF, Liberty, netlists, SPEF
and constraints are those of release 1.3 (the flow's scripts take the layout tool's own options
from ``tools/`` now, and the DEFs built from them are byte-equal to release 1.3's). What it adds
is the timing with crosstalk of both levels (stallion-fie specification, section 11), which sign-off
and the views leave out:

- The partition's Liberty views are written from sign-off's kind of extraction, which grounds
  each coupling at its value, so they carry no crosstalk delay inside the partition. A chip that
  times the engine from the views does not see it. The project counts it in the flat run of
  ``make si-timing``, where each partition instance reads the partition's own early and late
  parasitics beside the top's.
- On these layouts that check misses (``runs/runs.rst``, section 18): setup -3.655 ns and hold
  -0.782 ns flat at the slow corner under the refined method, and hold -0.311 ns at the fast
  corner. The timing of release 1.3's views and sign-off stands as signed off, without
  crosstalk delay.

10.2 Release 1.5
----------------

Release 1.5 corrects three faults of the RTL (design review, R29 to R31) in the top's units
alone, so the partition's netlist and base layout are release 1.4's, and the top is laid out
again (P23); the crosstalk ECO runs on both (X5, ``runs/runs.rst``, sections 22 and 24). What
the chip sees in the views:

- Pins, outlines, LEF abstracts and constraints are unchanged.
- Engine GDS, netlists and SPEF are new. The engine's function changes at its ports where the
  interface states it: a word taken before ``acq_rst_n`` reaches the decoder (section 4.4), a
  readout waits for room in the output FIFO (section 3.3), and the whitening floor changes the
  drift records' peak heights and, on weak textures, the drift (stallion-fie specification,
  section 2.4).
- Partition GDS, netlist and Liberty views change with the ECO on the same base layout: cell
  area 447,515 um2 (release 1.4: 447,948 um2), setup +0.354 ns and hold +0.092 ns by sign-off.

11. Open and unchecked
======================

The die of release 1.1 is 6.999 mm2 at 1.667:1, within the requirements' 7 mm2 and 1.5:1 to
1.7:1, and T9 meets the die goal; release 1.0's die (7.12 mm2 at 1.72:1) missed both. W12 and
T9 pass the kit's main and extra DRC rules. The items below are open or unchecked on the release
1.1 layouts.

- Timing with crosstalk delay misses at both levels (section 10.1; ``runs/runs.rst``, sections
  18, 20, 22 and 24); on release 1.5's layouts its flat setup is -3.155 ns and its hold -0.779 ns
  (slow) and -0.268 ns (fast). Sign-off, the views and the SPEF of the hand-off leave the
  couplings grounded at their value.
- The top's constraints hold its share of the partitions' input budgets, but not of the output
  budgets, which only flat timing holds. A chip that times the engine by the partition's views
  does not see the outputs' share.
- The abutted edges of ``u_part2`` and ``u_part3``: the project's own DRC run on the abutted pair
  (``make seam-drc``) was made on the first partition layout of release 1.1 (commit
  ``56e4a7f``, 1,558.08 x 926.10 um) and again on the final one. With the kit's main rules it
  found no marker within 5 um of the seam, and the pair 0.1 um apart failed with 247 markers
  there. The seam is also covered by the top's sign-off DRC in T9 (main and extra rules) and
  T10 (main rules).
- Metal fill (``flow/common/fill.py``, from P20) is drawn in the GDS alone, on each layer's
  filler datatype: the partition fills Metal1 to TopMetal1 (Metal5 and TopMetal1 over its
  SRAMs), the top fills Metal1 to TopMetal1 round the partitions and TopMetal2 over the whole
  die; the keep-out holds none. The kit's density rules are judged over the whole die in the
  top's sign-off (T11). The partition's own run leaves them out: alone it has no TopMetal2,
  which is the top's, and the kit's density deck fails it on TM2.c alone. Each fill piece keeps
  0.5 um from drawn metal on Metal1 to Metal5 and 3 um on the TopMetal layers. A chip that adds
  its own fill over the block must keep clear of this fill.
- The fill in timing. Sign-off extracts the DEF and does not count the fill, not even as DEF
  fill. ``make fill-timing`` puts each level's fill into a copy of its routed database and times
  both levels alone and flat, in both modes at the slow and fast corners, on the layout tool's
  extraction with the fill and without it (``runs/fill_timing.txt``, ``runs/runs.rst``, section
  15.2). The SPEF files of the hand-off are without the fill.
