.. ============================================================================
.. runs.rst : table and records of the runs that decided something
.. ============================================================================

==========================================
stallion-fie runs
==========================================

1. Table of runs
================

Each run below was made with ``make`` on the commit named, at four threads (routing at eight).
Slack is the worst setup slack at the slow corner (1.08 V, 125 C) with 5% derates and the
requirements' uncertainties, after placement with ideal clocks, unless the stage says
otherwise. From P13 on (release 1.1, section 13) the routed slack includes the top's share of
the partitions' input budgets. Overflow is the global router's total over the adjusted capacity; DRC is the
detailed router's violation count.

=========== ========= ============== =========== ========= ======= ========= ============ ================= ========= =====
Run         Level     Commit         Stage       WNS (ns)  TNS     Hold (ns) Cells        Std-cell area     Overflow  DRC
=========== ========= ============== =========== ========= ======= ========= ============ ================= ========= =====
S1          fie_part  before 5b062bf synthesis   -0.91     -177.5  -         53,030       765,566 um2       -         -
S1          fie_top   before 5b062bf synthesis   -1.90     -       -         44,461       737,574 um2       -         -
P1          fie_part  85fdf9d        placement   -0.40     -       -         36,521       -                 -         -
P1          fie_part  85fdf9d        repair      +0.39     0       +0.10     -            -                 -         -
P1          fie_top   85fdf9d        placement   -0.02     -       -         44,455       -                 -         -
P2          fie_part  02b1d73        placement   +0.13     0       -         32,373       514,807 um2       -         -
P2          fie_part  02b1d73        repair      +0.43     0       +0.10     -            -                 -         -
P2          fie_top   aa0e393        placement   +0.51     0       -         39,954       665,503 um2       -         -
P3          fie_part  d6710d2        placement   +0.16     0       -         32,390       521,535 um2       -         -
P3          fie_part  d6710d2        repair      +0.30     0       +0.10     -            -                 -         -
P3          fie_top   d6710d2        placement   +0.12     0       -         39,954       665,503 um2       -         -
P4          fie_part  a38360b        placement   +0.16     0       -         32,385       -                 -         -
P4          fie_part  a38360b        routed      +0.28     0       +0.10     -            -                 0         0
P4          fie_top   a38360b        placement   -0.28     -       -         39,950       -                 -         -
P4          fie_top   a38360b        global rte  -         -       -         -            -                 92,061    -
P5          fie_part  ab80692        routed      +0.28     0       +0.10     32,385       -                 0         0
P5          fie_top   ab80692        placement   -0.96     -2.94   +0.28     44,802       -                 -         -
P5          fie_top   ab80692        repair      +0.37     0       +0.13     -            -                 -         -
P5          fie_top   ab80692        routed      +0.23     0       +0.10     -            -                 0         0
P6          fie_top   dace8bb        final       +5.11 (s) 0       +0.15 (s) -            -                 -         0
S2          fie_part  803a28c        synthesis   -         -       -         19,205       342,209 um2       -         -
S2          fie_top   803a28c        synthesis   -         -       -         32,434       -                 -         -
P7          fie_part  00aa290        placement   +0.13     0       -         19,205       400,872 um2 (s)   -         -
P7          fie_part  00aa290        routed      +0.26     0       +0.10     -            -                 0         0
P8          fie_top   024e317        placement   -0.95     -7.32   -         32,434       636,775 um2 (s)   -         -
P8          fie_top   024e317        repair      +0.46     0       +0.10     -            -                 -         -
P8          fie_top   024e317        routed      +0.20     0       +0.10     -            -                 0         0
P8          fie_top   024e317        final       +5.06 (s) 0       +0.15 (s) -            -                 -         0
P9          fie_part  7abab2d        final       +17.8 (s) 0       +0.10 (s) -            -                 0         0
P10         fie_top   caf175c        routed      +0.63     0       +0.10     32,406       -                 4         0
P10         fie_top   caf175c        final       +4.89 (s) 0       +0.15 (s) -            -                 -         0
P11         fie_part  a49eb62        routed      +0.32     0       +0.10     19,246       -                 0         0
P11         fie_part  a49eb62        final       +14.3 (s) 0       +0.10 (s) -            -                 -         0
P12         fie_top   dbce4e0        routed      +0.58     0       +0.10     32,406       -                 1         0
P12         fie_top   dbce4e0        final       +5.06 (s) 0       +0.15 (s) -            -                 -         0
P13         fie_part  56e4a7f        routed      +0.16     0       +0.10     19,246       -                 0         0
P14         fie_top   eeb48b8        routed      +0.35     0       +0.10     32,406       -                 0         0
P17         fie_part  11d9785        routed      +0.35     0       +0.10     -            -                 0         0
P17         fie_top   11d9785        routed      +0.44     0       +0.11     -            -                 0         0
P19         fie_part  f55f01c        routed      +0.32     0       +0.10     19,143       400,264 um2 (s)   0         0
P19         fie_top   f55f01c        routed      +0.45     0       +0.10     32,406       636,550 um2 (s)   0         0
=========== ========= ============== =========== ========= ======= ========= ============ ================= ========= =====

Synthesis slack (S1) is the synthesizer's own estimate from fan-out wire loads before any
repair. The repair rows are after the clock tree and timing repair of the partition
(``eco`` stage), with propagated clocks. Hold before the clock tree is not meaningful and is
not listed. From S2 on, ``SPC`` is 1; an area marked (s) counts every flop at its scan twin's
size.

2. S1: first synthesis and the sizing parameter
===============================================

The first synthesis of the complete RTL counted 53,030 cells in the partition and 44,461 in
the top, 256,581 in all (4 x 53,030 + 44,461), against the requirements' estimate of 124,000.
The requirements accept ``SPC`` from 1 to 2 and ask for the value that comes nearest 124,000
cells. ``SPC`` = 1 is not built, and it would double every streaming step to about 16,000
cycles a frame, against the locked frame budget of 8,192 cycles, so ``SPC`` stays 2 and the
size was cut instead. Run P2 counts 32,373 and 39,954 cells, 169,446 in all, which is still 37%
over the estimate. The record of cuts is in section 4.

3. P1 and P2: placed timing of the partition
============================================

P1 missed by 0.40 ns in the partition, on a path from ``u_seq.op_held[2]`` through about 35
gate levels of bank select and write-data mux into ``g_bank[0].u_work.u_macro/B_DIN[24]``
(arrival 8.79 ns against 8.39 ns required). The plan's margin of over 5 ns at the SRAM inputs
assumed a register in front of them. The FFT's writes into the work and reference SRAMs now
pass through a register (address, data, enables and bank), and the corner-turn writes take
their select, address and bank from registers one cycle ahead. Their data still comes straight
from the ``xin`` register, because the five-edge path of the corner turn leaves no room for
another register. P2 then met placement with +0.13 ns.

============================================ ========== ==========
Path                                         P1 (ns)    P2 (ns)
============================================ ========== ==========
work SRAM B_DIN, FFT writes                  -0.40      +5.70 (1)
work SRAM read data into ``rdata``           +0.21      +0.21
stage-0 twiddle multiply ``scaled_re``       -          +0.13
============================================ ========== ==========

(1) From the synthesizer's report before placement.

The worst placed paths of P2 are:

.. code-block:: text

   fie_part  u_fft.u_cmul64_lo.u_dot.scaled_re[17]/D        7.19   7.06   0.13 (MET)
   fie_part  g_bank[0].u_work.rdata[24]/D                    7.24   7.03   0.21 (MET)
   fie_top   u_engine.g_lane[0].u_shift_lane.bil[15]/D       7.21   6.70   0.51 (MET)
   fie_top   u_engine.g_lane[1].u_whiten.prod_im[32]/D       7.21   6.66   0.55 (MET)

4. Area cuts between S1 and P2
==============================

The cuts below keep every result bit-exact. Each was checked with the unit tests of its units
and with all ten runs of the full-chip bench, which compare every output word with the model.

================================================================ ============ ============
Cut                                                              Cells before Cells after
================================================================ ============ ============
FFT: clock gates on the pipeline advance instead of hold muxes   34,384       28,381
FFT: constant multipliers for the 16-point twiddles              28,381       24,372
FFT: narrower stage-0 product words                              24,372       24,103
Partition: three-product stage-0 twiddle multiply                36,526       34,601
Partition: eight-row Booth window multiply, shared registers     34,601       33,828
Partition: clock gates on staging registers                      33,828       32,373
Top: whitening with decision-bit rotation, proven word widths    44,459       40,428
Top: shift lane and peak tracker                                 40,428       39,954
================================================================ ============ ============

The word widths of the whitening rest on exhaustive range programs in
``tests/unit/arith/bounds/``. Over every start vector of the CORDIC, y stays within -65,536
to 65,536 before the first iteration and narrows to -24 .. 23 at the end, and x stays within
0 .. 152,625. Over all 16,384 decision sequences, u and v stay within -16,387 .. 16,388, so the
final clamp never acts and was removed.

5. P3: floorplan targets and placement repair
=============================================

The floorplan check (``make check-floorplan``) found, on P2: a placed partition utilization of
68.5% against the starting 63% (the outline had been sized on the die area less the bare SRAMs,
while their halos, the gaps between the macros of a row and the row slivers hold no cells);
fences that had lost almost all their members, because the scan swap re-creates every flop
after the fences had taken them; empty plain channels of 60 to 300 um where those fences stood
empty; no routing layers set in the databases; and the centre-south column at 78.9% fill.

The fixes in P3 were: the partition's outline is grown row by row until the cells take 63% of
the measured free row area (1,480 x 1,175.58 um, 62.6%); the scan swap comes before the fences,
and a fence takes its units' registers and every gate whose outputs feed only them; the
routing layers are set in the floorplan; the centre column is sized with 20% growth for
placement and the clock tree (510 um). The first try with these fences and the placer's density
of 0.65 spread the top's logic evenly over every channel and missed by up to 7 ns. The
formatter's fence had also pulled the engine's output registers and their logic into the
pocket, since the fence's gates were gathered through registers. The gates are now gathered
only up to the launching registers, the density is 0.75, and placement repairs setup with
ideal clocks. The 16-point twiddle multiply of the FFT, which held its constant products, sign
and sum in one stage, missed by 0.63 ns in the partition and now forms the products in its
first stage and sums them in the second.

============================================ ========== ==========
Figure                                       P2         P3
============================================ ========== ==========
Partition outline (um)                       1,480 x    1,480 x
                                             1,141.56   1,175.58
Partition starting utilization (check)       65.2%      62.6%
Centre-south column fill                     78.9%      65.5%
North column fill                            0 cells    66.0%
Die (mm2)                                    8.06       8.37
Top placed setup slack (ns)                  +0.51      +0.12
Partition placed setup slack (ns)            +0.13      +0.16
============================================ ========== ==========

The worst placed paths of P3 are in the top's whitening product (``u_whiten.prod_re[32]``,
+0.12 ns) and in the partition's stage-0 twiddle multiply and SRAM read registers. The
partition's tree after repair has a latency of 2.15 to 2.22 ns with 68 ps of skew.

6. P4: ports, routing and the top's reset tree
==============================================

P4 adds the partition's routing (``make route-part``: no overflow after the global route, zero
router violations after repair) and keeps every input port's buffer through the repairs. The
routed partition passed its whole sign-off (run W3, ``runs/signoff_part.rst``). The flow's own
figures after routing are +0.28 ns setup and +0.10 ns hold; sign-off reads +0.122 ns and
+0.006 ns. The top's worst placed path is now a recovery check:

.. code-block:: text

   u_result.u_fifo.gen_word[2].word_q[32]/RESET_B    7.07   7.35   -0.28 (VIOLATED)

The core reset reaches the output FIFO's words in the north-east pocket, about 1.7 mm from its
synchronizer in the centre column, through a buffer tree that the setup repair does not size
for recovery. The placement repair limits slew to 0.6 ns, which took this path from -0.56 to
-0.28 ns. The FIFO's storage words need no reset, since only written words are read; taking it
off would remove the path, and is left for the top's next stage.

The top does not route. Its global route stops on congestion in the middle band (about 95,000
of overflow, 8.7% of the die over 100%), because the placer spreads about 6,000 of the top's
cells along the band's whole length while the partitions' abstracts block every layer above
them. A try with a narrower band and placement blockages failed: the global placer ignored the
blockages and legalization moved cells by up to 1.6 mm.

The congestion markers, grouped by region on P4's placement (92,061 of overflow: Metal1 11,680,
Metal2 28,615, Metal3 24,902, Metal4 9,866, Metal5 12,604, TopMetal1 4,394), come from four
sources:

1. The acquisition fence at the band's west end held the input FIFO's 16 x 18 word registers,
   while the read multiplexer sits in the centre column, so 288 word nets and 16 word clocks ran
   about 830 um along the band (598 nets against about 185 horizontal tracks).
2. East of the centre column the placer spread engine logic and about 800 repair buffers along
   the band towards the result pocket (316 nets cross x = 2,500 um).
3. The output FIFO has one gated clock a word, and its exclusive fence keeps the clock-tree
   buffers out, so about 940 clock nets run into the pocket from below.
4. The north column carries the peak tracker's fence and the partitions' nets.

Trial layouts in a copy, not adopted, gave these figures:

=========================================================== ======== ======== ==========
Trial                                                       Overflow Die      Placed WNS
=========================================================== ======== ======== ==========
P4 as committed                                             92,061   8.37 mm2 -0.28 ns
FIFO words beside the read side, lower layer adjustments    36,419   8.37 mm2 -1.13 ns
and the above, band rows east of the centre column removed
but for repeater pieces under the TopMetal1 straps, pocket
fence inclusive, centre column sized for the lost band area 13,373   8.44 mm2 -0.96 ns
a band of 10 rows, rows only at the fence and the centre    411,767  8.58 mm2 -6.72 ns
=========================================================== ======== ======== ==========

The band's tracks, about 255 horizontal tracks of demand east of the centre column against 124
in a 10-row band, and the width of the engine's interface to the result pocket bound what the
floorplan alone can do; the next stage takes them up with the top's routing.

7. Outline
==========

The partition's outline follows its cell area at 63% starting utilization. At P3 the floorplan
script gives 1,480 x 1,175.58 um (1.74 mm2) against the plan's 1,480 x 980 um, and the top's
die is 3,470.40 x 2,411.64 um (8.37 mm2), over the requirements' limit of 7 mm2. The limit
cannot be met at this size: the four partitions alone take 6.96 mm2. The die needs about 24,000
cells a partition, as the plan estimated, about a quarter fewer than now, and a top that fits
its regions in a centre column of 460 um.

8. P5: the top routed
=====================

P5 (``ab80692``) routes the top with no overflow and no router violation, and streams its GDS.
The flow's own figures after routing are +0.23 ns setup and +0.10 ns hold. Each step below was
read off the placed database (nets across a cut, cells by unit in a box, the leaves of the
clock tree) or the congestion report, and kept only where the global route improved.

The causes, in the order they were found:

1. The output FIFO gave each of its 32 words a gated clock, and the window table each of its 64
   pending entries. A word's flops lie in the bit slices of the read multiplexer, spread over
   the pocket, so the tree builder gave the FIFO's gates 1,375 buffers for 1,056 flops and the
   table's 432 for 960. Both became write-enabled words on the free-running clock. The FIFO's
   words also lost their reset, which P4's recovery miss had asked for; the result port now
   loads its data only with a valid word.
2. The tree balanced the partitions' clk pins, with the 2.3 ns of their timing model, against
   the top's registers by padding every leaf; the top's registers reached 5.56 ns, over the
   5.1 ns limit. The partitions' pins now have a branch of their own from the port, and a chain
   of eight buffers at the root of the top's tree brings the top's registers to the
   partitions' registers (3.2 ns against 3.2 ns in the flow).
3. Repair and tree cells join no fence, so the exclusive pocket was ringed by buffers of its own
   nets, and repair cells that served the pocket's logic stood outside it. Such cells now join
   the fence of their loads and move to them; a fence cell whose loads leave the fence leaves
   it; and the tree builder works with the fences opened, since it places no buffer inside an
   exclusive one (the pocket's leaves had stood at its bottom edge, one flop each: 1,775 leaves
   with 661 of one flop, against 1,141 leaves with 6 once the fences were opened).
4. Buffers that a repair put over a partition were legalized to the pocket's edge, a
   millimetre from every pin of their nets (the scan enable's tree in the north column had
   its buffers at x = 3,229 um); cells outside the box of their nets' pins go back to its
   middle before legalization.
5. The core reset and scan_en reached their 8,700 loads each through a chain of some 50
   buffers that the repair built, and the reset's recovery check missed by 2.6 ns. Nets with
   over 256 loads, most of them reset or scan-enable pins, now get a tree of 8 loads a buffer
   (16 at first, which broke the library's fanout limit at sign-off) ahead of the
   timing-driven placement, which the repairs keep.
6. The formatter's write decode in the pocket took its inputs straight from the engine, 1.5 mm
   away, and missed by 2.4 ns: its inputs and its room count are now registered in the pocket.
   The engine's room count allows for four cycles (ROOM_LAG), and the path now takes three.
7. The band's east half, the north column's south end and the pocket were short of tracks:
   the band became 24 rows, the north column at least 300 um wide, the result pins took the
   middle third of the pocket's edge, and the global-route adjustments of Metal1 to Metal3
   fell to 0.50, 0.25 and 0.25.

The trials, each from the floorplan to the global route (overflow is the global router's
total):

============================================================= ======== ===========
Trial                                                         Overflow Kept
============================================================= ======== ===========
P4 as committed                                               92,061   -
FIFO words beside the read side, band rows east of the centre 40,063   yes
column cut to repeater pieces, pocket fence exclusive
regions sized at 60% fill, pocket fence over the whole pocket 55,043   height only
write-enabled words (cause 1), partition branch (cause 2)     47,472   yes
cells join the fence of their loads (cause 3, first part)     36,730   yes
cells pulled back among their pins (cause 4)                  42,454   yes
fence cells whose loads leave it leave it                     27,030   yes
band of 24 rows, Metal2 and Metal3 at 0.40                    12,910   yes
north column of at least 300 um                               5,996    yes
the same without the peak tracker's fence                     14,024   no
result pins in the middle third of the pocket                 4,346    yes
formatter inputs registered (cause 6)                         3,787    yes
reset and scan-enable trees (cause 5)                         3,840    yes
placement density 0.65 in place of 0.75                       7,323    no
Metal2 0.25, Metal3 0.30                                      1,248    yes
Metal2 0.15, Metal4 0.05, TopMetal1 0.05, Metal1 0.50         416      Metal1 only
fences opened for the tree builder (cause 3, second part)     1        yes
Metal2 0.25, Metal3 0.25, Metal4 0.10, TopMetal1 0.10         0        yes
============================================================= ======== ===========

The die grew to 3,560.16 x 2,441.88 um (8.69 mm2) for the wider north column and band, and the
top to 44,802 cells (write enables and the formatter's input registers), against P4's 8.37 mm2
and 39,950 cells.

9. P6: shift-mode hold on the routed top
========================================

The first whole sign-off of the top (T1, ``runs/signoff_top.rst``) and the partial run T2 found
shift-mode hold missed by 0.124 ns at the slow corner, from ``scan_en`` into the SCE pins of
the whitening registers. The stages time functional mode, where ``scan_en`` is held at 0; the
shift-mode repair of ``flow/fie_top/eco_shift.tcl`` works on the placed database's wire
estimates, and on extracted wires the clock reached those registers later than it had
estimated. P6 (``dace8bb``) adds the stage ``final`` (``flow/fie_top/eco_route.tcl``): it
reads the routed database with the shift constraints alone, at the slow and fast corners,
frees the scan-enable tree, takes the fill cells out, repairs hold on extracted wires to a
margin of 0.15 ns with ``repair_routed_timing`` (which places, routes and extracts each round
again), and lays the fill again. In the table, (s) marks figures of shift mode.

The flow's shift-mode hold went from -0.164 ns to +0.150 ns in three rounds, with 549 hold
buffers and 28 resized cells in the first round and 1,223 cells in all, and the detailed
router ended each round with no violation. Sign-off on the result (T3) reads +0.131 ns of hold
over both modes and three corners, and +0.376 ns for shift mode at the slow corner. The GDS,
the routed netlist, the scan flush, the flat timing and sign-off now take this stage.

10. S2, P7 and P8: one sample a cycle
=====================================

The die of P6 (8.69 mm2) missed the limit of 7 mm2, and ``SPC`` was set to 1 (``rtl/fie_pkg.sv``;
the reason and the unit budget are in ``runs/budget_spc1.rst``, from the breakdown run B1 of
``runs/breakdown_spc2.txt``). S2 is the first synthesis at ``SPC`` = 1: 19,205 cells in the
partition and 32,434 in the top, 109,254 in all, against 174,342 at ``SPC`` = 2. The partition's
outline came to 1,480 x 963.90 um from its 400,872 um2 of cells at scan size (62.2% of the free
row area), within the budget's 971 um.

P7 routes the partition. With the SRAM rows 212 um closer than at ``SPC`` = 2, the vertical
routes between the north and south rows can pass the reference SRAM only at its east end, and
the global route after placement left one gcell one track over there, on Metal2, Metal3 or
Metal4 in turn, in each of the trials below until the last full set (each adds to the row
above it unless it says otherwise, and runs the flow from placement on; ``00aa290`` holds the
result).

=========================================================================== ==========
Trial                                                                       Overflow
=========================================================================== ==========
as at ``SPC`` = 2 (density 0.70; Metal2 to Metal4 hold back 40, 35, 15%)    1 (Metal2)
placement density 0.66                                                      1 (Metal4)
placement's routability mode                                                2
cells kept off a 20 um strip east of the reference SRAM, half density 40 um 1 (Metal2)
and Metal2 holds back 35%                                                   2
and Metal3 holds back 30%                                                   1 (Metal4)
and Metal4 holds back 10%                                                   0
the same without the 20 um strip (half density over 60 um)                  1
=========================================================================== ==========

P7 (``00aa290``) keeps all of the last full set: routability mode, the strip, and Metal2 to
Metal4 at 35%, 30% and 10%. It routes with no violation, setup +0.26 ns and hold +0.10 ns at
the route stage. Its cells grow from 62.2% to 70.8% of the free row area by the routed stage
(1,034 clock buffers behind 17 clock gates, 248 repair and 220 hold buffers), over the
project's 70%; the miss stands in ``signoff/pending``. The delay cell of P9 (section 11) left
one gcell one track over again, and Metal2 and Metal3 now hold back 30% and 25%; the committed
partition routes with no overflow and ends at 71.0% after the stage ``final``.

P8 lays out the top on the P7 partition. The die is set by two limits at once: at most 7 mm2
and at most 1.7:1 cap it at about 3,450 um wide, and with two partitions of 1,480 um side by
side the north column can be at most about 190 um wide (the centre column is the north column
plus the keep-out's 300 um). The global route after placement was judged at these widths and
abstracts (north column, band rows, partition abstract), each from placement on:

============================================================= ========= =============== ===
Trial                                                         Die       Overflow Places
============================================================= ========= =============== ===
north 183 um (197 by cell area), band 26, full abstract       7.004 mm2 148             102
the sequencer's fit registers fenced with the fit             7.004 mm2 1,945           -
peak fence 60 um from the band                                7.004 mm2 1,751           -
band 30 rows                                                  7.063 mm2 619             -
north 230 um                                                  7.071 mm2 4               -
north 230 um, band 28                                         7.098 mm2 17              -
north 240 um, band 26 (committed)                             7.092 mm2 0               0
abstract blocking TopMetal1 only at the straps, north 183 um  7.004 mm2 73              42
that abstract, band 24, north 206 um                          6.995 mm2 11              9
the same, full abstract                                       6.995 mm2 76              -
that abstract, band 24, Metal2 holds back 20%                 6.995 mm2 66              -
that abstract, band 24, placement's routability mode          6.995 mm2 39              -
that abstract, band 24, partition halos of 4 um               6.995 mm2 15              -
north 240 um, band 26, after the schedule-fault bit (e5cd94e) 7.092 mm2 23              22
the same, north 250 um                                        7.107 mm2 14              -
the same, north 260 um                                        7.128 mm2 1,788           -
the same, placement density 0.65                              7.092 mm2 5               4
the same, density 0.70                                        7.092 mm2 3,047           -
the same, density 0.65, band 28                               7.118 mm2 1               1
the same, and routability mode (committed)                    7.118 mm2 4               4
============================================================= ========= =============== ===

The overflow stays at the north column's south mouth and at the partitions' corners round the
band, where every net of ``u_part2`` and ``u_part3`` turns from the column into the band and on
to the crossbar. An abstract that leaves TopMetal1 free between the partition's straps halved it
(commit ``483862e``, not merged): the routes over a partition can only pass straight across, between
straps 35.6 um apart, while the nets at the mouth start and end in the column and the band. No
trial at or under 7 mm2 routed, so the die stands with a north column of 240 um, and the miss
is listed in ``signoff/pending``. The committed abstract keeps Metal1 to TopMetal1 blocked over
the whole partition: the freed TopMetal1 did not let the column narrow to the die budget, and it
would have added the top's wires over the partitions' Metal5 signals (coupling that the
partition's own sign-off does not see) and long TopMetal1 routes whose antennas no run had
checked.

The first layout at 240 um routed with no overflow, but the schedule-fault bit of the sequencer
(a few cells) moved the top's placement enough to leave 23 places over. The placer's wire
length then varied by 10% between runs that differed in one setting, and at densities of 0.75
and 0.70 it left dense clusters in the north column (the window table's registers and the
partitions' control registers) beside the port windows of ``u_part2`` and ``u_part3``. At a
density of 0.65 three runs in a row came within 5 places of the adjusted capacity, all at the
corners where the column meets the band, and two more rows in the band left 1 to 4. The
committed top places at 0.65 in routability mode with a band of 28 rows: the die is
3,500.16 x 2,033.64 um (7.12 mm2, 1.72:1). Its global route leaves 4 places one track over the
adjusted capacity, which holds back 10% to 50% of each layer's tracks, so each still has free
tracks. The flow leaves at most 10 such places to the detailed router (``route_places_over``);
the router ends with no violation, setup +0.63 ns and hold +0.10 ns at the route stage, and
shift-mode hold +0.15 ns after the stage ``final``. Before, the flow allowed none; the change
and its reason are in ``flow/common/route.tcl``. After placement the regions hold 58.6%
(centre), 55.5% (north), 62.5% (pocket) and 51.5% (band) of their rows, and 64.7%, 58.3%, 64.9%
and 54.8% after routing.

11. P9: shift-mode hold of the partition
========================================

The partition's own sign-off read +0.006 ns of hold at ``SPC`` = 2 (W3, W4) and +0.016 ns in the
first whole run at ``SPC`` = 1, against +0.10 ns in the flow. The worst check is not a
functional one: it is ``scan_en`` into the SCE pins of the FFT's delay-line flops, in shift
mode at the fast corner. The partition's flow times only its functional constraints, where
``scan_en`` is held at 0, so those checks were never repaired and their margin was chance; the
functional hold at the fast corner read +0.088 ns at sign-off, within 12 ps of the flow.

Two changes close it at the cause. A delay cell (``sg13g2_dlygate4sd3_1``) after the
``scan_en`` port delays the whole scan-enable tree; shift-mode setup has over 17 ns to spare.
The flow read 0.00 ns of shift hold before it and +0.10 ns after. The stage ``final``
(``flow/common/eco_route.tcl``, shared with the top) then reads the routed partition with the
shift constraints alone and repairs hold on extracted wires to 0.10 ns; on this layout it adds
no cell. Without the delay cell the same stage found 482 endpoints under its margin and undid
its rounds, whose 276 and 139 buffers crowded the wires. The GDS, views, routed netlist and
sign-off of the partition take the stage ``final`` from P9 on.


12. P11 and P12: the layouts of the rebudget
============================================

The partition's budgets were set once from flat run F2 (``doc/budgets.rst``, section 5) and both
levels were built again from them (commits ``a49eb62`` and ``dbce4e0``). The budgets are inputs
of synthesis, so the partition's netlist changed too: 19,246 cells against 19,205 (109,390 in
the design).

P11, the partition. The first build left one gcell one track over its capacity on Metal3, at
the reference SRAM's south-east corner (777.6 to 784.8 um, 381.6 to 388.8 um). The routes of the
west bands turn round the SRAM's corners to the datapath in the east half, and the strip that
keeps cells off the SRAM's east edge (P7) ended at the SRAM's own edges. Both the strip and the
half-density area now reach 20 um past the SRAM's north and south edges: the global route left
no place over, and the router no violation, setup +0.32 ns and hold +0.10 ns at the route
stage. The outline is unchanged (1,480 x 963.90 um, 62.2% at the start); the routed cells take
70.9% of the rows (447,382 of 630,842 um2), still over the project's 70%.

P12, the top. On the rebuilt partition's views the top's global route left 126 places over
capacity, 125 of them vertical, on Metal2, Metal4 and TopMetal1, in a row across the north
column at 1,420 to 1,480 um, the north edge of the peak tracker's fence (1,098 to 1,493 um). The
nets there were those of the frame sequencer, which sits north of the fence, to the control
ports of ``u_part2`` and ``u_part3`` at the band: the repair's buffers on those nets join no
fence (``flow/common/fences.tcl`` adds a cell to a fence only if all its loads are inside), the
placer wants them on the straight line through the fence, and legalization set about 30 of
them in a row on the fence's north edge. An inclusive fence in place of the exclusive one gave
the same 126 places (the placer and legalizer treat both alike). The committed floorplan splits
the fence into two boxes of 100 um with a channel of 40 um between them down the middle of the
column, open to any cell, and makes the fence taller to hold the same cells at 70% (460 um in
place of 390). The global route then leaves 1 place one track over the adjusted capacity (within
the flow's 10), the router no violation; setup +0.58 ns and hold +0.10 ns at the route stage,
shift-mode hold +0.15 ns after the stage ``final``. The fence's boxes hold 62.7% and 64.1% of
their rows after routing, the column 58.4%, and the column's worst cut carries 64.8% of its usable
tracks (``make check-final column-load``).

13. P13 to P19: the floorplan of release 1.1
============================================

Release 1.0's die, 7.12 mm2 at 1.72:1, missed both of its limits because its width was the north
row: two partitions, a north column that carried every net of ``u_part2`` and ``u_part3`` to the
crossbar, and the keep-out's pocket (section 10). Release 1.1 has no north column: every port
window lies on the partition edge that faces the middle band, at the partition's inner corner,
the north pair abuts at its inner edges, and ``u_part0`` R0, ``u_part1`` MY, ``u_part2`` MX and
``u_part3`` R180 place the one abstract four ways (the specification, sections 4.4 and 5.2).

The layout runs below were made with ``make gds-part views-part`` and ``make gds-top`` on the
commits named; the slack is the flow's own at the route stage, the utilization that of
``make check-final``.

====== ========= ========== =================================================================
Run    Level     Commit     Change and result
====== ========= ========== =================================================================
P13    fie_part  56e4a7f    Port corridor of 78.08 um at the east edge, window on the north edge
                            over it; read registers held at the SRAMs' data pins; tie nets split;
                            scan-enable and reset trees before timing-driven placement. 1,558.08
                            x 926.10 um, 0 places over, 0 router violations, 69.2% routed.
P14    fie_top   eeb48b8    The new topology, band 187.2 um on the global router's grid: 0
                            places over with Metal1 held back 30%, 0 router violations, die
                            6.986 mm2 at 1.671:1.
P15    both      2cc4c43    Functional-mode repair on extracted wires; cell-free rows of 4 um
                            along the reference SRAM's long edges; Metal1 20% and Metal3 15% at
                            the top, placement aimed at 85% of the routing capacity.
P16    both      186a933    Synthesis buffers at ports kept (section 13.3); the views' mean
                            clock arrival written beside each view.
P17    both      11d9785    Budgets of flat run F4; 0 places over at both levels.
P18    both      6d359c8    Budgets of flat run F5; band at the height that 7 mm2 leaves
                            (193.86 um); the partition at 926.10 um routed at 70.3%.
P19    both      f55f01c    The partition at 929.88 um (62.4% at the start, 69.9% routed); band
                            189.00 um, die 3,416.16 x 2,048.76 um = 6.999 mm2 at 1.667:1; 0
                            places over and 0 router violations at both levels.
====== ========= ========== =================================================================

13.1 The partition
------------------

The window must lie at the inner corner on the band edge in all four orientations, and in
release 1.0's arrangement that corner is an SRAM: no route from the band crosses the north row's
SRAMs, which block Metal1 to Metal4 and use Metal5 for their straps. A corridor of cell rows east
of both SRAM rows, the partition's full height, carries the port nets and holds the port
registers; it is as wide as the 136 pins need at one pin every two tracks on each of Metal2 and
Metal4 (65.3 um), with the two TopMetal1 straps that cross the window left out of it (the first
build had 6 router shorts between north-edge pins and the via stacks of the edge row's rail
under those straps), the work bank's halo and a 2 um edge clearance.

Global-route trials of the partition (each a whole flow of 20 to 60 s):

* The shorter outline (918.54 um at first) narrowed the bands beside the reference SRAM by
  about 20 um, and the routes that turn round its east end ran one to two tracks over at its
  north-east or south-east corner: with the strips reaching 20 or 40 um past its edges, with
  half-density areas west of the corners, and with Metal3 or Metal5 held back less, one to six
  places stayed over, moving from corner to corner from one run to the next.
* The reference SRAM's read registers stood up to 190 um round the SRAM from its data pins
  (placement pulled them to their loads): setup at placement -0.28 ns. Held beside the pins
  through the timing-driven placement, +0.22 ns, and the routes across the SRAM's corners fell.
* A passage of rows west of the reference SRAM: at 60 um the placer filled it with the same
  bridging logic (274 places over); kept free of cells, 40 um routed clean.
* The committed arrangement keeps 4 um of cell-free rows beyond the SRAM's halo along both its
  long edges, where the routes between the bands north and south of it run: it routed clean with
  Metal3 held back 30% and Metal5 20% as well (a margin the corner boxes had not).

Area. The timing-driven placement's own repair had buffered the one tie-high net of 3,243 reset
pins of the flops without a reset with 568 buffers and inverters, and the scan enable with 657:
the ties are now split into tie cells of at most 8 nearby pins, and the scan enable and reset
get trees of 8 loads a buffer before placement, with the smallest buffer at the scan enable's
leaves. The timing repair's buffers fell from 2,419 to 1,225. At 926.10 um (63.1% at the start)
the partition routed at 69.8% and, after the budgets of F5, at 70.3%; it now takes the least
whole number of rows at which its start is at most 63%, 929.88 um (62.4%), and routes at 69.9%
(448,291 of 641,023 um2).

13.2 The top
------------

The first trial of the new topology (band 189 um, die 6.973 mm2) left 6 places over, all at the
ends of ``u_part1``'s window, the farthest from the crossbar, beside the south column's
top-east corner. The causes found, and what was tried:

* The south pair's edge cut a row of the global router's 7.2 um cells 2.7 um into the band, so
  that row kept a few horizontal tracks, and the window's routes came in along it. Bands of 46
  to 52 cell rows gave 5 to 8 places over alike. The band's edges now lie on the router's grid,
  or hold at least three quarters of their first row of routing cells.
* Cell-free approaches in front of each window (the window and 20 um beyond each end, 12 um deep)
  and across the south column's top.
* Placement aimed at 85% of the routing capacity; 20% of Metal1 and 15% of Metal3 held back
  (50% and 25% before), since the band's cells leave Metal1 free between their pins and the
  detailed router closed every such layout clean.
* A count of the global routes across the band's first five rows at that window's west end: 147
  routes, 79 of them between the south column and the band east of it (the whitening lane in the
  column, the shift lane in the band), about 30 to partition pins. Fencing the lanes (into the
  column: 81% full; split between column, band and the band's west end: 103 places over), the
  window table into the column (544 over), a partial blockage of the column (the placer emptied
  it and the band filled to 91%), and capacity cuts on those rows (21 to 28 over) all made it
  worse; abutting the south pair as well moved the same congestion to the corner of the
  column at the east edge. Cell-free rows for 300 um on either side of the column, 21.6 um
  deep, brought it to one or two places.
* The band's height: at 187.2 um the routes ran one to three over from one small change to the
  next; with the die as tall as the 7 mm2 limit allows in whole rows, and the north pair against
  its north edge, none ran over at placement densities of 0.64, 0.65 and 0.66 (one place with
  Metal3 held back 20%). Beside partitions of 929.88 um that is a band of 189.00 um.

The floorplan check holds the die to at most 7 mm2 and 1.5:1 to 1.7:1; on P19's top it passes,
and with a limit of 6.99 mm2 (``FLOW_DIE_LIMIT=6.99e6``) it fails on the die area, as it must.

P19's top: die 3,416.16 x 2,048.76 um = 6,998,892 um2 at 1.667:1, no place over, 0 router
violations, the south column 66.5%, the band 69.0% and the pocket 67.3% after routing, the band's
worst cut 557 nets on 1,145 usable tracks (48.6%, ``make band-load``).

13.3 Faults found on the way
----------------------------

* Sign-off W8 (``56e4a7f``) could not read the routed netlist: a new tie cell and its net had
  the same name. The nets now take a name of their own.
* Removing synthesis buffers before placement took out the buffer between a tied-low scan
  output and its tie cell, which joined the port to every pin the tie held, the SRAMs' test
  inputs among them; stitching then drove that net from the chain's last flop. Sign-off W9 found
  792 test inputs without a constant (``constrained``); the equivalence check fails such a
  netlist too. Buffers that touch a port now stay.
* W8 missed setup by 0.064 ns on a control net across the partition that the flow passed by
  0.16 ns: the flow now has a functional-mode repair round on extracted wires with 0.25 ns in
  hand, ahead of the shift-mode round.
* W8 and W11 found the scan-enable tree's driver and then one of its leaves over their load
  limit: the trees have a strong buffer at their root's middle, and the shift-mode round frees
  the tree nets whose driver breaks a limit (freeing all of them let the repair add 30 buffers,
  70.03% routed).
