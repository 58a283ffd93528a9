.. ============================================================================
.. plan.rst : specification of the frame integration engine
.. ============================================================================

==========================================
stallion-fie frame integration engine
==========================================

The frame integration engine (FIE) of the wafer-defect review SEM image processor measures the
drift of each 64 x 64 frame against a reference by phase correlation, shifts the frame back by
that drift with bilinear interpolation, adds it into a weighted accumulator, and transforms the
accumulator into the reference for the next frame. It is built in IHP SG13G2 for a 128 MHz core
clock (7.81 ns at the slow corner, 1.08 V, 125 C), as four hardened partitions ``fie_part``
(``u_part0`` to ``u_part3``) and the top level ``fie_top``.

The ports, packets and records are specified in the interface document of this project
(stallion-fie interface). This document gives the function, the arithmetic, the schedule, the
units and memories, the floorplan, the clocks, the resets and scan.

1. Overview
===========

Frames arrive as packets on a 16-bit AXI4-Stream in the acquisition clock domain (62.5 MHz).
Configuration packets (window, weight, reference reset, readout) arrive on the same stream
between frames. Results leave on a 32-bit AXI4-Stream in the core clock domain: a drift record
per frame, and the accumulated image when a readout packet asks for it.

Partition ``u_partN`` holds frame rows 16N to 16N + 15. Each partition contains the window
multiplier, a 64-point FFT pipeline that runs forward and inverse, and five SRAMs. The top level
contains the input FIFO and packet decoder, the configuration registers with the window table,
the frame sequencer, a 4 x 4 crossbar for the corner turns, the whitening lanes, the peak tracker
with its parabolic fit, and the shift-and-accumulate lanes.

The sizing parameter ``SPC`` in ``fie_pkg`` (samples per cycle in each FFT pipeline and in the
top's pointwise units) is 1. This is the setting that is built and signed off. The requirements
accept 1 to 2. SPC = 1 trades the planned frame rate for area, and the trade is judged against
the die limit of 7 mm2 (sections 5.2 and 9). The arithmetic and the output words of the
reference model are the same at both settings. SPC = 2 stays a setting of the RTL that passes
the bench, for a later grade that runs faster in a larger outline.

2. Arithmetic
=============

2.1 Number formats
------------------

The formats below hold at every unit boundary.

============================ =========================================================
Quantity                     Format
============================ =========================================================
Pixel                        16-bit unsigned
Complex sample               16-bit signed real and imaginary parts, packed {im, re}
Window entry w(i)            Q1.15 in 0 .. 0x7FFF, i = 0 .. 63
Twiddle factor               Q1.14, 16-bit signed parts
Whitened sample W            16-bit signed parts, magnitude about 16,384
Accumulator word             32-bit unsigned, saturating at 2^32 - 1
Reference slice              16-bit unsigned, saturating at 0xFFFF
Weight wt                    16-bit unsigned integer
Drift                        10-bit signed, in 1/16 pixel, -512 .. 511
Peak height v0               16-bit signed
============================ =========================================================

In the rules below ``>>`` is an arithmetic shift (rounding towards minus infinity), sat16 clamps
to -32,768 .. 32,767 and sat32u clamps to 0 .. 2^32 - 1. The reference model in ``model/``
implements every rule bit for bit and is the reference for all tests.

2.2 Window multiply
-------------------

The window multiplier is a 16 x 16 radix-4 modified Booth multiplier with a signed/unsigned
mode select, as in "Generalized Architecture for Signed and Unsigned Multiplication" (modified
Booth thesis), chapter 3. One mode select serves both operands (section 3.4), so the window
entries are limited to 0 .. 0x7FFF, where they read alike in both modes. An entry above 0x7FFF
in a window packet is taken as 0x7FFF.

* Unsigned mode (pixel or slice x): y = (x * w + 2^15) >> 16, a value of 0 .. 32,767 with a zero
  imaginary part.
* Signed mode (complex sample s): each part becomes (s * w + 2^14) >> 15. No saturation is
  needed, because w < 1.

Each partition has 2 x SPC multipliers (2 at SPC = 1, one complex multiply a cycle), each with
two pipeline stages.

2.3 Fast Fourier transform
--------------------------

Each pass transforms 64-point rows or columns with a radix-2^2 decimation-in-frequency
pipeline. Every radix-2 butterfly scales by 1/2 with rounding, so each transform scales by 1/64.
The arithmetic, applied in place to x[0 .. 63], is:

* Butterfly: (a, b) becomes (sat16((a + b + 1) >> 1), sat16((a - b + 1) >> 1)) in each part.
  The clamp acts only on a full-scale difference such as 32,767 - (-32,768).
* Stages s = 0, 1, 2 work on blocks of Ns = 64, 16 and 4 elements. In each block, butterfly I
  pairs n with n + Ns/2; the last quarter of the block (n >= 3Ns/4) is multiplied by -j
  (forward) or +j (inverse), with a saturating negation; butterfly II pairs n with n + Ns/4 in
  each half of the block.
* After stages 0 and 1, element q * Ns/4 + m of each block (q = 0 .. 3) is multiplied by
  W(Ns, e) with e = (0, 2, 1, 3)[q] * m. A twiddle with e = 0 is skipped.
* Twiddles are exp(-2 pi j e / N) (forward) or their conjugates (inverse), in Q1.14:
  floor(16,384 cos t + 0.5) and floor(16,384 sin t + 0.5).
* A complex multiply sums both products exactly and rounds once:
  re = sat16((xr wr - xi wi + 8,192) >> 14), and likewise im.
* The outputs leave in bit-reversed order. X[k] is x[bitrev6(k)], and the last butterfly's two
  outputs are X[k] and X[k + 32], which the address generators write to natural addresses. At
  SPC = 1 they leave one a cycle.

2.4 Whitening
-------------

The whitened cross-power W = F conj(R) / \|F conj(R)\| is computed with a shift normalization and
a CORDIC in 14 iterations, so that it needs no divider.

1. P = F conj(R) exactly: Pr = Fr Rr + Fi Ri and Pi = Fi Rr - Fr Ri (34 bits).
2. If the reference-valid flag is clear, or max(\|Pr\|, \|Pi\|) <= 2 (the rounding floor), then
   W = 0.
3. s = max(0, bitlen(max(\|Pr\|, \|Pi\|)) - 16); x = Pr >> s, y = Pi >> s.
4. If x < 0, both x and y are negated and the result is negated at the end (rotation by 180
   degrees).
5. The rotation vector starts at (u, v) = (9,949, 0), that is 16,384 times the CORDIC gain
   correction 0.6072529. In iteration i = 0 .. 13, if y >= 0 the vector (x, y) is rotated by
   -atan(2^-i) and (u, v) by +atan(2^-i), else both the other way, with shifts ``>> i``.
6. W = (sat16(u), sat16(v)).

The floor of step 2 keeps the rounding residue of the forward transform out of the correlation.
A bin whose exact value is 0 reads as the sum of the roundings of its two passes: in each pass,
six butterfly ranks round up by 0 or 1/2 LSB, each later rank halving what earlier ranks added,
and two twiddle multiplies round to the nearest LSB. The residue of a part is therefore a small
integer with an upward bias. Away from the lowest frequencies it is -1, 0 or +1: in clean
band-limited scenes with the default window, every part of every bin 0.02 cycles a pixel or
more above the band (0.1, 0.2 or 0.35) read -1 on 5 of 194,500 parts, 0 or +1 on the others.
The cross-power of two such bins has \|Pr\| = \|Fr Rr + Fi Ri\| <= 2 and \|Pi\| <= 2, so W = 0
for max(\|Pr\|, \|Pi\|) <= 2 takes every one of them and keeps every bin whose cross-power
is above 2. Without the floor, a frame and a reference of one band-limited scene share those bins,
mostly as the same +1, and their unit weights put the peak at zero shift: a scene band-limited
to 0.2 cycles a pixel has about 1,340 bins above 0.22 whose residues give a cross-power of 1 or
2, against 508 bins of texture.

At the lowest frequencies the upward bias of both passes adds up, and the residue reaches +3:
in scenes with texture only from 0.25 to 0.45 cycles a pixel, 5.4% of the parts of the bins
below 0.23 read +2 or +3, and the cross-power of two such bins reaches 13. The floor does not
take those bins, which are few against a texture's. A floor that took them, or one set at the
worst-case sum of the roundings, would also take the texture of weak scenes: floors of 4, 7 and
8 give drift errors of 0.25, 5.8 and 6.1 pixels on a scene of 2,000 LSB from peak to peak with
texture up to 0.35 cycles a pixel and the Hann window, where the floor of 2 gives 0.125. The
figures are from ``model/weak_texture.py`` (``--residue``, and ``--floor`` for other floors);
the drift errors on weak textures at this floor are in "Coverage and mutants", section 10.

2.5 Peak and fit
----------------

The correlation surface c(y, x) is the real part of the inverse transform. The peak (py, px) is
its largest value, and ties go to the lowest index y * 64 + x. Its value v0 is the peak height
of the record.

For each axis, vm and vp are the neighbours of the peak in that axis, wrapping modulo 64. With
d = 2 v0 - vm - vp, the fraction is 0 for d = 0, else floor((16 (vp - vm) + d) / (2 d)), in
1/16 pixel and within -8 .. 8. The drift of an axis is the peak index taken as -32 .. 31, times
16, plus the fraction, wrapped to 10 bits. While the reference-valid flag is clear, the drift is
forced to zero.

A frame that equals the reference moved by +d (frame(y) = ref(y - d)) gives the drift +d.

2.6 Shift and accumulate
------------------------

Each frame is read back at its drift and added into the accumulator:

* The drift splits into integer and fractional parts, dy = 16 iy + fy and dx = 16 ix + fx.
* bil(r, c) is the bilinear interpolation of the raw frame at (r + dy/16, c + dx/16), with the
  weights (16 - f) and f in each axis, rounded as (sum + 128) >> 8. Pixels outside the frame
  count as 0.
* acc'(r, c) = sat32u(acc(r, c) + wt bil(r, c)). While the reference-valid flag is clear, the old
  value is not added, so the first frame after the flag is cleared overwrites the accumulator.
* The reference slice is min(acc' >> shift, 0xFFFF), with the shift of 0 .. 16 from the weight
  packet.

A saturation of either clamp sets the sticky saturation bit, which every later record reports
until ``rst_n``. The product wt x bil can add up to 0xFFFE0001 a frame, so with wt = 1 the
accumulator holds 65,537 frames of full-scale pixels, and with wt = 0xFFFF it can saturate on
the second frame. A slice with shift s saturates once the accumulator reaches 2^(16 + s).

2.7 Reference
-------------

The reference R is the 2D forward transform of the windowed slice, computed as the frame's own
transform is (row pass with w(c), column pass with w(r)). The reference-valid flag is cleared by
``rst_n`` and by a reference-reset packet, and set when the reference column pass (REF-COL)
completes. The first frame after the flag is cleared is therefore added at zero drift, and its
record says so.

2.8 One frame
-------------

The processing of one frame, in the order of the model, is:

1. Row pass: forward transform of each row of unsigned pixels, windowed with w(c).
2. Column pass: forward transform of each column, windowed with w(r), giving F.
3. W from F and R (2.4).
4. Inverse column pass windowed with w((ky + 32) mod 64), then inverse row pass windowed with
   w((kx + 32) mod 64). This low-pass weight is centred on DC.
5. Peak, fit and drift (2.5).
6. Shift and accumulate (2.6), then the drift record.
7. Reference row and column passes of the slice, then the reference-valid flag is set.

The window, the weight and the shift of a frame are the active copies taken when the frame
starts.

3. Frame schedule
=================

3.1 Steps
---------

A slot is 1,024 cycles, which is the 1,024 samples of one partition at one sample a cycle. The
top has one whitening lane and one shift lane. A paired step runs each partition of its pair at
half rate, and the lane serves the pair's two partitions on alternate cycles. A partition of a
whitening pair sends F and R on alternate cycles. In a shift pair the source pixels and the
destination's accumulator words take alternate cycles. The steps of one frame are listed below.

================== ========================================================= ============== ===========
Step               Data path                                                 Partitions     Streaming
================== ========================================================= ============== ===========
FWD-ROW            raw -> window w(c) -> FFT -> work                         all 4          1,024
CT1                work -> crossbar -> work, in place                        all 4          1,024
FWD-COL            work -> window w(r) -> FFT -> work                        all 4          1,024
WHITEN + INV-COL   work (F), ref (R) -> whitening -> window -> IFFT -> work  (0,1), (2,3)   2 x 2,048
CT2                as CT1                                                    all 4          1,024
INV-ROW            work -> window -> IFFT -> work and peak tracker           all 4          1,024
PEAK               four neighbours, parabolic fit, drift                     top            -
SHIFT + REF-ROW    raw -> bilinear lane -> acc, and slice -> window -> FFT   dest (0,2),    2 x 2,080
                   -> work                                                   then (1,3)
CT3                as CT1                                                    all 4          1,024
REF-COL            work -> window w(r) -> FFT -> ref                         all 4          1,024
================== ========================================================= ============== ===========

The streaming cycles add up to 7 x 1,024 + 4,096 + 4,096 = 15,360, and 64 more for the 65th
source beat of each row (two cycles for each of 16 rows in each shift pair). The shift step
streams 65 beats a destination row, because each output column needs the source column beside
it.

The second whitening pair starts when the first pair's last sample has entered the lane, so the
first pair drains underneath it. The second shift pair starts when the first pair's partitions
are idle, because its sources include a destination of the first pair.

3.2 Step lengths and the frame budget
-------------------------------------

A pipeline that advances on valid input never empties by itself, and a 64-point transform gives
no output before its 64th input. Each pass therefore ends with a flush that advances the FFT
without input. Steps start on fixed cycle counts, which the frame sequencer takes from the
latency constants of ``fie_pkg`` (4.5), or after the last ``xin`` beat of a lane-fed step.

The length of each step, from its start to the next step's start, is listed below. The engine
test and the bench measure these figures at SPC = 1.

=========================================== ============
Step                                        Cycles
=========================================== ============
FWD-ROW                                     1,109
CT1                                         1,032
FWD-COL                                     1,109
WHITEN + INV-COL, pair (0,1)                2,048
WHITEN + INV-COL, pair (2,3)                2,149
CT2                                         1,032
INV-ROW                                     1,112
PEEK of the row neighbours                  8
PEEK of the column neighbours, fit, drift   21
SHIFT + REF-ROW, destinations (0,2)         2,179
SHIFT + REF-ROW, destinations (1,3)         2,179
CT3                                         1,032
REF-COL                                     1,109
Frame                                       16,119
=========================================== ============

A frame takes 16,119 cycles against its budget of 16,384 (16 slots), with 265 cycles (1.6%) to
spare. The bench reports it as the figure ``frame_cycles``, 16,119 on the full-chip bench at
SPC = 1 (commit ``803a28c``).

3.3 Frame flow
--------------

Processing of frame n starts when frame n has fully arrived and the output FIFO has three free
entries, room for its record. Frame n + 1 arrives into the other half of the raw ping-pong
meanwhile. A half is free again once the shift step has read it. When no half is free,
``acq_tready`` falls and no frame is dropped. A readout packet is served between frames, and
frame processing waits for it. The readout starts once the output FIFO has a free entry for its
header, and each burst of 16 accumulator words waits for 16 free entries beyond the words
already in flight to the FIFO.

At SPC = 1 the engine takes a frame every 16,119 cycles, which is 125.9 us at 128 MHz and
32.5 Mpixel/s. The acquisition stream delivers up to 62.5 Mpixel/s, a frame packet in 65.6 us.
Over a run of frames ``acq_tready`` therefore holds the input to about 52% of its peak rate. No
frame is dropped, since a frame that arrives early waits in the raw ping-pong.

3.4 Schedule at SPC = 2
-----------------------

At SPC = 2 a slot is 512 cycles, two samples a cycle. The top then has two whitening lanes and
two shift lanes, and each partition of a pair streams at full rate in its own lane. The steps
are listed below.

================== ========================================================= ============== ===========
Step               Data path                                                 Partitions     Streaming
================== ========================================================= ============== ===========
FWD-ROW            raw -> window w(c) -> FFT -> work                         all 4          512
CT1                work -> crossbar -> work, in place                        all 4          512
FWD-COL            work -> window w(r) -> FFT -> work                        all 4          512
WHITEN + INV-COL   work (F), ref (R) -> whitening -> window -> IFFT -> work  (0,1), (2,3)   2 x 1,024
CT2                as CT1                                                    all 4          512
INV-ROW            work -> window -> IFFT -> work and peak tracker           all 4          512
PEAK               four neighbours, parabolic fit, drift                     top            -
SHIFT + REF-ROW    raw -> bilinear lanes -> acc, and slice -> window -> FFT  dest (0,2),    2 x 1,040
                   -> work                                                   then (1,3)
CT3                as CT1                                                    all 4          512
REF-COL            work -> window w(r) -> FFT -> ref                         all 4          512
================== ========================================================= ============== ===========

The streaming cycles add up to 7 x 512 + 2,048 + 2,080 = 7,712. A frame takes 8,176 cycles
against a budget of 8,192. The input delivers a frame at most every 8,390 core cycles (4,097
words at 62.5 MHz), so at SPC = 2 the engine keeps up with the acquisition rate.

4. Partition fie_part
=====================

4.1 Units
---------

Each partition contains the units below at SPC = 1.

=========================== ===============================================================
Unit                        Function
=========================== ===============================================================
Port registers              every port but ``clk``, ``scan_en``, ``test_mode`` and scan
                            is registered at the partition edge
Pass sequencer              decodes ``ctl_*`` and runs one operation, reports ``sts_busy``
Address generators          raw, work, accumulator and reference addresses of each pass
Pixel packer                packs four pixels into a raw word, two-word write buffer
Window multiplier           two Booth multipliers, one complex multiply a cycle, signed
                            and unsigned modes
FFT pipeline                ``fie_fft_serial``, 64 points, one sample a cycle, radix-2^2
                            single-lane delay feedback, forward and inverse, 63 words of
                            delay memory, a flush of 74 advances
SRAM wrappers               both macros, read data into a register at the macro edge,
                            a write of either half of a word through the bit mask
=========================== ===============================================================

The accumulator and the reference are written a sample at a time through the SRAM's bit mask.
The partition therefore needs no registers that pair samples into words, and no reorder buffer.
At SPC = 2 the FFT pipeline (``fie_fft``) takes two samples a cycle, the window multiplier has
four Booth multipliers, and a reorder buffer of 32 entries pairs (c, c + 32) of the shift
step's slice stream.

The area budget at SPC = 1 also weighed an FFT whose first stage reads the work SRAM twice,
which would halve the delay memory. It is not used, for three reasons. With one 16-bit
coefficient a sample in natural order (interface 6.5), the two operands of the first butterfly
can't both be windowed in one cycle. The passes fed from the top's lanes would need a buffer of
32 samples in its place. A pass that writes its column back in place would overwrite samples
that the second reading still needs, since the outputs start about 41 advances into the 64 of a
transform.

4.2 Memories
------------

Each partition has five SRAMs of the kit, with ``*_DLY`` tied to 1 and BIST off. Their roles and
traffic at SPC = 1 are listed below.

================================ ============================ ======================================
Macro                            Role                         Traffic (SPC = 1)
================================ ============================ ======================================
RM_IHPSG13_1P_512x64_c2_bm_bist  raw ping-pong, 2 x 1,024     reads 1 word in 4 cycles in FWD-ROW
                                 pixels, 4 a word             and up to 34 words in 130 cycles in
                                                              the shift step, writes 1 in 8
RM_IHPSG13_1P_512x64_c2_bm_bist  accumulator, 2 values a      reads 1 word in 4 cycles, writes 1
                                 word                         value in 2 cycles through the mask
RM_IHPSG13_1P_512x64_c2_bm_bist  reference spectrum, 2        reads 1 word in 2 cycles, writes 1
                                 samples a word               sample a cycle through the mask
RM_IHPSG13_2P_512x32_c2_bm_bist  work buffer bank 0           at most 1 read and 1 write a cycle
RM_IHPSG13_2P_512x32_c2_bm_bist  work buffer bank 1           at most 1 read and 1 write a cycle
================================ ============================ ======================================

At SPC = 2 the raw SRAM reads up to 34 words in 65 cycles in the shift step, the accumulator
reads and writes 1 word in 2 cycles, and each work bank reads and writes 1 sample a cycle.

A partition's 1,024 samples have a local address a[9:0]. In row layout a = {t, x} holds row
16p + t, column x. In column layout a = {t, j, c} holds row 16j + t of column 16p + c, so a
column is read along y = 16j + t.

The work buffer's bank is the XOR of all ten address bits, and its word address is a[9:1]. Every
pair that one cycle reads or writes differs in exactly one address bit (a row pair (x, x + 32),
a column pair (y, y + 32), a corner-turn pair (c, c + 8)), so the two samples always fall in
different banks. At SPC = 1 a cycle reads one sample and writes one, each in the bank of its
address.

4.3 Corner turn
---------------

In phase k (0 .. 3), partition p exchanges blocks with partition p XOR k. It reads its slot
p XOR k (columns 16(p XOR k) to 16(p XOR k) + 15 of its 16 rows) and sends it, and it writes the
block that it receives into the same slot, in the same address order. After one turn slot j of
every partition holds partition j's rows, and a second turn restores the first layout, so CT1,
CT2 and CT3 are one operation. At SPC = 2 a phase moves 128 pairs, and at SPC = 1 it moves 256
single samples on the same path.

The write of a received pair never reaches an address before it has been read, because each
phase writes the slot that the same phase has just read, five edges behind the read. The path
from a work SRAM read in one partition to the write port in another is:

===== ==========================================================
Edge  Register
===== ==========================================================
0     read address into the SRAM
1     read register at the SRAM edge
2     ``xout`` port register
3     crossbar register in the top
4     ``xin`` port register
5     SRAM write
===== ==========================================================

This meets the requirement of at most five cycles, and no other register stands on the path.

4.4 Floorplan
-------------

The figures of this section come from the partition's layout of run P19 (commit ``cf07362``;
the partition's layout is unchanged since ``f55f01c``) unless they name another.

The SRAMs stand in two rows with a middle band between them. The north row holds the raw SRAM
(west) and work bank 0 with pins facing south. The south row holds the accumulator SRAM and work
bank 1, mirrored, with pins facing north. The reference SRAM lies in the west half of the middle
band, pins facing south, 40 um east of the west edge. The FFT and window datapath lies in the
east half between the two work banks. Both SRAM rows end at x = 1,480 um. East of them a corridor
of cell rows 78.08 um wide runs the partition's full height, carries the port nets and holds the
port registers. Every SRAM's pin edge faces logic rows, and the register behind each SRAM data
output is placed beside its pin and held there through the timing-driven placement.

The port window is the north edge over the corridor, x 1,484 to 1,556 um: from the work bank's
4 um halo to 2 um short of the east edge. Its 136 pins lie on Metal2 and Metal4, one every two
tracks on each layer. The two TopMetal1 straps that cross the window (2.2 um wide, one of each
supply) are left out of it with 0.6 um on each side, because their via stacks from the edge
row's rail fill Metal2 to Metal5 under them. This north-east corner is the partition's inner
corner: in each of its four orientations in the top it lies on the middle band, beside the
crossbar (5.2).

Signals use Metal1 to Metal5. The grid is on Metal5, with straps across the SRAMs' Metal4 supply
pins, and on TopMetal1 (straps 2.2 um wide at a pitch of 75.6 um), where the supply pins lie.
The router holds back 50%, 30%, 25%, 10% and 15% of the tracks on Metal1 to Metal5, and
placement runs at a density of 0.70 in its routability mode.

The width is the SRAM rows, 784.48 + 10 + 685.49 um rounded up to 1,480 um, plus the corridor:
1,558.08 um. The corridor is as wide as the window that the ports need, 65.3 um for 136 pins at
two tracks a pin on two layers, plus 6.8 um kept off the two straps, the 4 um halo and 2 um of
edge clearance. The height gives the standard cells 63% of the free row area. Flops are counted
at the size of their scan twins, and the free area is what the rows keep once the SRAMs, their
halos, the gaps between the macros of a row and the cell-free areas below are taken out (a
half-density area counts half). The outline is the least whole number of cell rows at which the
starting utilization is at most 63%: 1,558.08 x 929.88 um (1.449 mm2), with 400,264 um2 of cells
at scan size on 640,765 um2 of free rows, 62.5%. After routing the cells take 69.9% of the rows
(447,814 um2), against the project's limit of 70% (layout run P20; P19, without the west edge's
site below, had 641,023 um2 of free rows, 62.4% at the start and 448,291 um2 after routing).
The rows keep one site free along the outer (west) edge: a cell's n-well and p+ implant reach
0.24 um past its outline, and that edge is the die's west or east edge for ``u_part0``,
``u_part1`` and ``u_part2`` and the keep-out's west edge for ``u_part3`` (under R180), which
holds nothing below TopMetal2. One row lower, at 926.10 um with a start of
63.1%, the partition routed at 69.8% and then at 70.3% after one change of its budgets. The
plan's first outline was 1,480 x 980 um for about 24,000 cells.

The areas below are kept free of cells. Each stands where the routes ran short of tracks, or
where the partition meets another.

============================== ================================= ===============================
Area                           Extent                            Reason
============================== ================================= ===============================
Gaps between the macros of a   10 um                             too narrow for logic
row
Passage west of the reference  40 um, between it and the west    takes a share of the routes
SRAM                           edge                              between the bands north and
                                                                 south of it, which otherwise
                                                                 all turn round its east end
East of the reference SRAM     20 um free and the next 40 um at  the vertical routes between
                               half density, both reaching 20 um the SRAM rows crowd along that
                               past its north and south edges    edge, and the west bands'
                                                                 routes turn round its corners
Along the reference SRAM's     4 um beyond its halo, north and   the routes between the bands
long edges                     south                             north and south of it run
                                                                 along those edges
Inner (east) edge              3 sites of cells; wires kept      ``u_part2`` and ``u_part3``
                               0.5 um from the edge on Metal1    abut at this edge in the top
                               to Metal5
============================== ================================= ===============================

The abstract declares ``SYMMETRY X Y``, so that the top may place it in R0, MY, MX and R180. The
grid's straps and the edge rails' via stacks reach 0.63 um past the north and south edges, and
the abstract's obstructions followed them over the north-edge pins. On Metal2 to Metal5 the
obstructions are therefore cut back to the outline, so that the top's router can reach the pins,
and the supply shapes that do reach past it are obstructions of their own. The timing model
gives only the least and most latency of the partition's clock tree. The flow therefore writes
the mean clock arrival at the partition's registers beside each corner's timing view. The top
balances its clock tree to this figure (section 6) and counts the partitions' budgets from it
(section 9). On the layout of P19, sign-off run W12 gives a clock latency of 2.873 ns at the
partition's registers, with a skew of 0.220 ns.

The window must lie at the inner corner on the band's edge in all four orientations. The
arrangements weighed for it are listed below.

================================== ================== ==========================================
Arrangement                        Outline            Outcome
================================== ================== ==========================================
Release 1.0's SRAM rows across     1,480 x 963.90     Not used: no route reaches the window. At
the full width, window on the                         1,480 um the north row is two SRAMs side
north edge at the east end                            by side (784.48 + 10 + 685.49 um), each
                                                      blocks Metal1 to Metal4 and its straps
                                                      take Metal5, so no route from the band
                                                      crosses them to that corner.
SRAMs stacked in three tiers,      does not fit       Not used: the heights of the macro
logic beside them                                     columns add to 1,013.56 um, more than the
                                                      outline's height, and the logic strip
                                                      beside them would be joined to the rest
                                                      only by a 10 um gap.
Corridor of cell rows east of the  1,558.08 x 929.88  Used. It adds the least width, 78.08 um,
SRAM rows, window over it                             which is the window that the 136 pins need
                                                      with its clearances. Its rows are logic
                                                      rows, so at a like start the height
                                                      falls from 963.90 to 929.88 um. Every
                                                      SRAM keeps its pin edge facing logic rows.
================================== ================== ==========================================

The corridor needs the least width because its width is set by the pins alone: any window at
that corner needs the same 72.08 um of edge, the halo and the clearance, whatever stands under
it. It needs the least height because its rows take cells that would otherwise need rows of
their own: with a start of at most 63% the outline is 34.02 um (9 cell rows) lower than release
1.0's 1,480 x 963.90 um, which started at 62.2% and ended at 70.9% after routing, where the
partition of P19 started at 62.4% and ended at 69.9% (P20: 62.5% and 69.9%).

4.5 Latencies
-------------

The latency constants of ``fie_pkg`` count cycles from the start pulse at the partition pin.
Their values at both settings are listed below. An operation ends by T0 + DONE, and the
partition can take its next start one cycle later.

====================== ========== ========== ===================================================
Constant               SPC = 1    SPC = 2    Meaning
====================== ========== ========== ===================================================
WIN_LAT                5          5          first coefficient of a full-rate pass on
                                             ``win_coef``
SRC_LAT                10         10         first shift source beat on ``xout``
WHITEN_XOUT_LAT        5          5          first whitening beat on ``xout``
READ_LAT               5          5          first READ_ACC value on ``xout``
PEEK_LAT               6          6          PEEK beat on ``xout``
FLUSH_CYCLES           74         42         FFT advances without input at the end of a pass
DONE_FWD_ROW,          1,108      564        end of a full-rate pass
DONE_FWD_COL,
DONE_INV_ROW
DONE_CT                1,031      519        end of a corner turn
DONE_AFTER_LAST_XIN    81         48         end of a lane-fed step, counted from its last
                                             ``xin`` beat
====================== ========== ========== ===================================================

5. Top fie_top
==============

5.1 Units
---------

The top level contains the units below at SPC = 1.

============================= ===============================================================
Unit                          Function
============================= ===============================================================
Acquisition input             input register, ``acq_tready``, in-packet flag, reset marker
Input FIFO                    16 words x 18 bits, Gray pointers, ``fie_async_fifo``
Packet decoder                types, lengths, errors, pixel bus, ordering of configuration
Configuration registers       pending and active window table, weight, shift, reference reset
Frame sequencer               fixed-count schedule, raw halves, reference-valid flag
Crossbar                      4 x 4 with registered outputs and 32-bit ports, top units as
                              sources and sinks
Whitening                     one lane, one sample in two cycles from each partition of a
                              pair
Peak tracker and fit          four samples a cycle, sequential fit divider
Shift and accumulate          one bilinear lane, one output in two cycles for each of two
                              destinations, each destination's previous column held
Result formatter              drift records and readout packets, 32-word output FIFO
Reset and clock wrappers      ``fie_reset_sync``, ``fie_sync2``, ``fie_clkgate``
============================= ===============================================================

At SPC = 2 the crossbar's ports are 64 bits, there are two whitening lanes and two shift lanes
at one sample a cycle each, and the peak tracker takes eight samples a cycle.

5.2 Die and regions
-------------------

The die holds the four partitions two by two around a middle band. Each partition's port window
lies at its inner corner on the band's edge, so that the four windows meet the crossbar at the
band's centre. The north pair abuts at its inner edges. The south pair leaves a south column
between its partitions as wide as the keep-out, which takes the north-east corner beside
``u_part3`` with a pocket below it. The die is therefore two partitions and the keep-out wide,
and two partitions and the band high:

::

    u_part2 (MX)   | u_part3 (R180) | keep-out
                   |                | pocket
    ------------------ middle band ------------------
    u_part0 (R0)   | south column   | u_part1 (MY)

The partitions are placed as listed below, with the die's origin at its south-west corner. The
windows are given in the die's coordinates.

=========== ===================== ============= ======================= =====================
Instance    Origin (um)           Orientation   Window (um)             On
=========== ===================== ============= ======================= =====================
u_part0     (0, 0)                R0            x 1,484.2 to 1,555.8    band's south edge
u_part1     (1,858.08, 0)         MY            x 1,860.4 to 1,932.0    band's south edge
u_part2     (0, 1,118.88)         MX            x 1,484.2 to 1,555.8    band's north edge
u_part3     (1,558.08, 1,118.88)  R180          x 1,560.4 to 1,632.0    band's north edge
=========== ===================== ============= ======================= =====================

The north pair abuts at x = 1,558.08 um. The keep-out, 300 x 300 um at the north-east corner,
is kept for the chip's process and temperature monitor. The regions of the top are listed
below.

================= ===================================== ==========================================
Region            Extent (um)                           Contents
================= ===================================== ==========================================
South column      x 1,558.08 to 1,858.08,               the top's logic with the band; the clock,
                  y 0 to 929.88                         reset and test pins on the south edge
                                                        below it
Middle band       x 0 to 3,416.16,                      the crossbar at the centre, the top's
                  y 929.88 to 1,118.88                  logic, and the acquisition fence at the
                                                        west end
North-east pocket x 3,116.16 to 3,416.16,               the result formatter and the output FIFO,
                  y 1,118.88 to 1,748.76                fenced, beside the result pins
Keep-out          x 3,116.16 to 3,416.16,               no cells, and Metal1 to TopMetal1
                  y 1,748.76 to 2,048.76                obstructed; TopMetal2 may cross it
================= ===================================== ==========================================

The crossbar, the whitening and shift lanes, the frame sequencer, the peak tracker and fit, the
decoder, the configuration registers and the FIFO's read side are left to the placer in the band
and the south column, since the four windows and the south column's clock and reset entry all
lie within 400 um of the band's centre. The pocket is one fence that holds the result formatter
and the output FIFO beside the result pins on the east edge. The acquisition input, its reset
synchronizers and the FIFO's write side are fenced at the band's west end beside the
acquisition pins. A fence takes the registers of its units by name and every gate whose outputs
feed only those registers.

The pins of the top lie on three edges. The acquisition pins are on the west edge at the band
(y 929.88 to 1,118.88 um), the result pins on the east edge in the pocket's top 150 um
(y 1,598.76 to 1,748.76 um), and ``clk``, ``acq_clk``, the resets, scan and test pins on the
south edge under the south column. Each region holds at most 70% cell area after placement, and
a plain channel is at most 40 um wide. Signals use Metal1 to TopMetal1. The grid has TopMetal1
straps (pitch 75.6 um) over the top's own areas and TopMetal2 straps over the whole die, and
each partition's TopMetal1 supply pins are joined from TopMetal2.

The die is 2 x 1,558.08 + 300 = 3,416.16 um wide, and as tall as the limit of 7 mm2 allows in
whole cell rows: 542 rows, 2,048.76 um. The south pair stands on the die's south edge and the
north pair against its north edge, and the band takes the height left between them,
2,048.76 - 2 x 929.88 = 189.00 um (5.3). The die is 6,998,892 um2 (6.999 mm2) at 1.667:1, within
the limits of 7 mm2 and 1.5:1 to 1.7:1.

Release 1.0 placed each window at the middle of its partition's inner edge, facing a centre
column in the south half and, for ``u_part2`` and ``u_part3``, a north column that carried their
routes. That column needed 240 um where the two limits left about 190 um, and the die came to
7.12 mm2 at 1.72:1, over both limits.
Release 1.0's floorplan and its trials are recorded in the run record (stallion-fie runs,
section 10).

The cell area of each region and fence on the layouts of run P19 (commit ``cf07362``) is listed
below, after placement (``make check-floorplan``) and after routing (``make check-final``).

============================= ========== ==========
Region                        Placed     Routed
============================= ========== ==========
South column                  64.5%      66.5%
Middle band                   62.2%      69.0%
North-east pocket             65.0%      67.3%
Acquisition fence             57.1%      63.1%
============================= ========== ==========

Every 100 um piece of the four channels that the check measures, between the partitions and
between ``u_part3`` and the die's east edge, holds cells after routing (44 pieces, the least at
48% fill), so no channel is plain.

5.3 Band routes
---------------

Every net of the four partitions ends at a pin in a window on the band's edge, and the crossbar
stands at the band's centre. The band is therefore both the top's main logic region and the
channel of every partition net. Its routes run east and west on Metal1, Metal3 and Metal5.

The band's height was set from placed global-route trials of this floorplan. At 180 um the
routes beside ``u_part1``'s window, the farthest from the crossbar, ran over capacity. At
187.2 um they ran one to three tracks over from one small change to the next. With the die as
tall as the limit of 7 mm2 allows in whole cell rows, and the north pair against its north
edge, none ran over. The floorplan therefore takes the die's height from the limit, and the
band is the height left between the pairs, 189.00 um beside partitions of 929.88 um. The
floorplan stops if that is less than 185 um.

The global router's cells are 15 Metal2 tracks square (7.2 um), counted from the die's origin.
Where a window's edge cuts a row of routing cells and leaves the band a small part of it, that
row keeps few horizontal tracks, and routes came into the windows along it. With the earlier
partitions of 926.10 um the south pair's edge lay 2.7 um into such a row, one or two routes ran
over at ``u_part1``'s window at every band height that was tried (46 to 52 cell rows), and the
south pair stood 2.7 um above the die's south edge. The floorplan raises the south pair only
where the band would hold less than three quarters of that row. The edge at 929.88 um lies
1.08 um into a row, so the band holds 85% of it, and the south pair needs no shift. The north
pair's edge at 1,118.88 um lies 2.88 um into a row.

The areas below hold no cells, so that the routes turn into the windows from the rows above.

=============================== ============================ ==================================
Area                            Extent                       Reason
=============================== ============================ ==================================
Window approaches               each window and 20 um beyond the routes that came along the
                                each end, 12 um deep         cut row ran one or two tracks over
                                                             at the ends of ``u_part1``'s
                                                             window
South column's top              12 um under the band's edge  the same routes, on nets from
                                and the band's first 12 um   cells in the column's top row
                                over it
Band beside the south column    the band's first 21.6 um,    79 of the 147 global routes across
                                300 um on either side of the the band's first five rows at the
                                column                       west end of ``u_part1``'s window
                                                             ran between the column and the
                                                             band east of it
=============================== ============================ ==================================

Placement aims its swelling of cells at 85% of the routing capacity, at a density of 0.65. The
top holds back 20% of Metal1 and 15% of Metal3 (25% of Metal2, 10% of Metal4, Metal5 and
TopMetal1). The 136 routes to ``u_part1``'s window come in along the band's first rows, and with
half of Metal1 and a quarter of Metal3 held back they ran one to eight tracks over whatever the
band's height, while the band's cells leave Metal1 free between their pins and Metal3 almost
free. With the band of 189.00 um the global route ended with no place over at placement
densities of 0.64, 0.65 and 0.66, and with one place over when Metal3 was held back 20%. The
layouts of run P19 (commit ``cf07362``) have no place over and no router violation.

The band load measure (``make band-load``, one of the project's own checks at sign-off) takes
the place of release 1.0's measure of the north column. It counts the routed nets that cross
vertical cuts of the band, at each window's ends and 5 um outside them, at the band's centre and
at the south column's edges, on the horizontal layers, with the partition nets among them. It
holds them to the band's tracks less the global router's adjustments, both read from the top's
setup, and its run with a limit of 20% must fail on a cut. Three of its 15 cuts on the layouts
of P19 are listed below.

=============================================== ======= ================ =============== =======
Cut                                             Nets    Partition nets   Usable tracks   Load
=============================================== ======= ================ =============== =======
x 1,860.38 um, west end of ``u_part1``'s window 557     131              1,145.0         48.6%
x 1,708.08 um, band centre                      412     220              1,145.0         36.0%
x 1,484.18 um, west end of the west windows     178     19               1,145.0         15.5%
=============================================== ======= ================ =============== =======

The worst cut is the west end of ``u_part1``'s window. West of the windows the band carries
about 16% of its tracks.

6. Clocks
=========

The clocks and modes are listed below.

============ ========= ========================================================
Clock        Period    Notes
============ ========= ========================================================
clk          7.81 ns   core; setup uncertainty 0.25 ns, hold 0.05 ns
acq_clk      16.0 ns   acquisition, asynchronous to clk; setup uncertainty 0.45 ns
shift mode   50 ns     on clk and acq_clk, scan shift at 20 MHz
============ ========= ========================================================

``clk`` enters at the south edge under the south column. The partitions' ``clk`` pins are held
out of the top's tree and driven by a branch of their own: a buffer beside the port, one at the
middle of the four pins, and a leaf buffer 20 um into the band beside each partition's ``clk``
pin. The top's registers are clocked when the partitions' registers are, at the arrival on the
partitions' ``clk`` pins plus the mean clock arrival at the partition's registers that its flow
writes beside its timing view (4.4). Delay buffers go in at the root of the top's tree until the
two meet, or into the partitions' branch where the top's tree is the longer. The insertion delay
is at most 5.1 ns to every flop and SRAM in every instance (top part at most 1.8 ns, partition
part at most 2.8 ns planned). On the layouts of run P19 the latest sink is at 3.688 ns, the
reference SRAM's read register in ``u_part0``, at the slow corner with the parasitics of
sign-off runs W12 and T9 (stallion-fie integration notes, section 4).

The SRAM read path is the tightest one. At the slow corner the clock-to-DOUT time is 6.4 to
6.7 ns, 7.0 ns with the 5% derate, and a scan flop's setup adds about 0.3 ns, so 7.3 ns are
needed against 7.56 ns after uncertainty. DOUT therefore goes straight into a register at the
SRAM edge, and each SRAM's clock pin is tapped 0.3 to 0.5 ns earlier in the tree than its read
registers. No sink is pushed later for it. The SRAM inputs have over 5 ns to spare.

Only the FIFO's Gray pointers and the reset synchronizers cross between ``acq_clk`` and ``clk``,
through ``fie_sync2`` and ``fie_reset_sync``.

7. Resets
=========

7.1 Core reset rst_n
--------------------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the core
domain, which resets every core flop. The partitions receive a registered copy on their
``rst_n`` pins and all leave reset in the same cycle. While ``rst_n`` is asserted, ``res_tvalid``
is 0. A frame in processing is lost, and every register returns to the defaults of the interface
document.

``rst_n`` also reaches the acquisition domain through a synchronizer there. It holds
``acq_tready`` at 0 and resets the input register, the marker bit and the FIFO's write side, so
both pointers restart together. The in-packet flag of the acquisition side is not reset by
``rst_n``. If a packet was in progress, the acquisition side accepts and discards its remaining
beats through ``tlast`` before it writes a word into the FIFO, so the rest of an interrupted
packet is never decoded as a new packet.

7.2 Acquisition reset acq_rst_n
-------------------------------

``acq_rst_n`` resets only acquisition-domain flops. Its assertion clears ``acq_tready`` at
once. The in-packet flag and the marker bit take it through a two-flop synchronizer
(``fie_sync2``), so they change only at clock edges, from the third edge after the assertion,
when the input register has written every word taken before it. The input register, the FIFO
and the decoder are not reset by ``acq_rst_n``, so the core keeps running without a
reset-domain crossing, and every word taken before the assertion is decoded. The first word
taken after the release carries the marker bit through the FIFO. The decoder drops the packet
that it was in, without counting an error, and takes the marked word as a header.

7.3 Common rules
----------------

``acq_tready`` is 0 from the assertion of either reset until both domains are out of reset, so
no port accepts a transfer while the logic behind it is in reset. Three reset synchronizers are
used: ``rst_n`` in the core domain, ``rst_n`` in the acquisition domain, and ``acq_rst_n`` in the
acquisition domain. In test mode each reset wrapper passes the ``rst_n`` pin straight through.

The two synchronizers of the acquisition domain can release in the same acquisition cycle or in
adjacent ones, for example when both resets end together. ``rst_n`` resets the flag that
discards the rest of an interrupted packet, the input register, the marker bit and the FIFO's
write side. ``acq_rst_n``, through ``fie_sync2`` and at clock edges, clears the in-packet flag
and sets the marker bit. Both reset ``acq_tready``. ``acq_tready`` is a register, so no word is
accepted before the cycle after the later release. The registers that leave reset earlier see
no transfer in between, and each of them holds its reset value or a value that only its own
domain's reset decides. The synchronized ``acq_rst_n`` can still hold at the edge of the first
transfer; the in-packet flag takes the transfer, and the marker bit goes with its word. A
release can therefore not leave two registers of one function a cycle apart while a transfer
could change them.

No register that a reset clears asynchronously feeds a register of the same clock outside that
reset, except ``acq_tready``, whose fall at the assertion of either reset the port requires. It
feeds the in-packet flag, which neither reset clears asynchronously, and the input register,
which ``acq_rst_n`` does not reset. A word offered at the ``acq_clk`` edge that meets an
assertion can therefore count as transferred on one side of the port and not on the other; the
outcomes are in the interface document, section 4.4.

After ``rst_n`` the core domain leaves reset at the second ``clk`` edge, within 15.62 ns, and
``acq_tready`` can rise no earlier than the third ``acq_clk`` edge, at least 32 ns after the
release. At the specified clocks the FIFO's read side is therefore out of reset before the first
word can be accepted. The partitions' registers leave reset two ``clk`` cycles after the top's
core registers (the partition reset register of the top, then the partition's own). The frame
sequencer starts no operation before a whole frame has arrived, so the offset is never seen at a
partition port.

``test_mode`` reaches a partition's reset through two multiplexers, in the top's partition reset
register and in the partition's own. ``test_mode`` must change only while ``rst_n`` is asserted.
Every input of both multiplexers is then 0, so the reset does not glitch. In test mode both pass
the ``rst_n`` pin, and a release reaches every flop in the same cycle.

8. Scan
=======

The design has full scan with ``sg13g2_sdfrbp_1`` scan flops, swapped in after the floorplan, and
clock gates ``sg13g2_slgcp_1`` behind ``fie_clkgate``, with the test enable on ``test_mode``.
``scan_en`` and ``test_mode`` are not registered and not on any chain. They reach the flops and
gates by buffer trees. In test mode every flop's reset comes from the ``rst_n`` pin, and the
tester holds it inactive while shifting.

The chains are listed below.

============= ========================================================================
Level         Chains
============= ========================================================================
fie_part      two chains (``scan_in[1:0]``, ``scan_out[1:0]``), core clock only
fie_top       ten chains: chain c = 0 .. 7 runs through a segment of the top's core
              flops into ``u_part(c/2)`` chain c mod 2; chain 8 holds the rest of the
              core domain; chain 9 the acquisition domain
============= ========================================================================

No chain mixes clocks without a lockup latch (``sg13g2_dllrq_1``), and none ends on a
synchronizer's first stage. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode
``shift`` holds ``test_mode`` at 1 and times ``scan_en``.

9. Budgets
==========

The budgets of the design are listed below.

=============================== =============================================================
Budget                          Value
=============================== =============================================================
Partition ports, start          input delay 50% of the period, output delay 50%
Partition ports, release 1.1    from run F4, in ns: inputs ``ctl_*`` 1.8, ``win_*`` 1.6,
                                ``pix_*`` 1.7, ``xin_*`` 1.4, ``rst_n`` 1.7, ``scan_in``
                                5.2 (28.1 with ``scan_en`` in shift mode); outputs
                                ``sts_busy`` 2.3, ``xout_*`` 5.1, ``scan_out`` 4.4; from run
                                F5, in force: inputs ``ctl_*`` 1.7, ``win_*`` 1.6, ``pix_*``
                                1.6, ``xin_*`` 1.3, ``rst_n`` 1.9, ``scan_in`` 4.9 (28.3 in
                                shift mode); outputs ``sts_busy`` 2.2, ``xout_*`` 5.3,
                                ``scan_out`` 3.7
Acquisition ports (func)        input 6.4 ns, ``acq_tready`` output 6.4 ns, on ``acq_clk``
Result ports (func)             output 3.9 ns, ``res_tready`` input 3.9 ns, on ``clk``
Static IR drop per rail         3% in all: top 1.0%, partition 2.0%
Cells                           about 109,000 at SPC = 1: partition about 19,150, top about
                                32,400; ceilings 48,000 a partition and 56,000 the top
Area                            partition at most 63% at the start, 1,558.08 x 929.88 um
                                (1.449 mm2, 62.4%); die at most 7 mm2, 6.999 mm2 at 1.667:1
Frame                           16,384 cycles at SPC = 1 (8,192 at SPC = 2)
=============================== =============================================================

The requirements estimate about 124,000 cells at SPC = 2 and about 78,000 at SPC = 1. The plan's
figure is the measured design at SPC = 1: about 109,000 cells, 4 x 19,143 + 32,406 = 108,978 in
the synthesis of run P19 (``make cells``). It stays above the requirements' estimate because the
FFT's delay memory and the SRAM read registers do not shrink with the sample rate (stallion-fie
design review, R18). The locked ceilings of 48,000 cells for the partition and 56,000 for the top
hold.

The partition's port budgets count from the mean clock arrival at its registers. They are set
from flat timing of both levels: for each port group, the worst outside delay of the four
instances at the slow corner, plus 0.5 ns, rounded up to 0.1 ns. Release 1.0 set them once, from
run F2. Release 1.1 set them from run F4, the four placed contexts of its floorplan (the top's
stage ``eco`` with its placement's estimates, the routed partition with its sign-off
parasitics), and once more from flat timing of the new layouts, run F5. Flat timing of the
final layouts of P19, run F6, finds every port group of every instance within its budget, and
the whole design meets in ``func`` by +0.226 ns (setup) and +0.250 ns (hold) at the slow corner
and by +2.443 ns and +0.081 ns at the fast corner.

The top's constraints hold the top's share of each input budget. Each partition input pin gets
a data check against the rising edge at the partition's ``clk`` pin, which requires the data by
the ``clk`` pin's arrival, plus the partition's mean clock arrival, plus the budget. The
outputs' share is held by flat timing, which counts a port group whose outside delay exceeds its
budget as a miss. The budgets before and after each setting, with the flat slack of each port
group and instance, are given in the budget record (stallion-fie budget record).

10. Crosstalk on quiet nets
===========================

A net that holds still while its neighbours switch takes a glitch through its coupling
capacitance. On an asynchronous reset a glitch clears registers in mid-frame, on a clock it
makes an extra edge, and on a scan enable it loads the scan data at a clock edge. Timing
sign-off does not see any of them. Every such net is judged by the measure below, at the slow
and fast corners, on the layout with sign-off's parasitics (``make glitch``).

10.1 Nets judged
----------------

A net is judged when it drives an asynchronous reset or set pin (``RESET_B``, ``SET_B``), a clock
pin (``CLK`` of the flops and clock gates, ``A_CLK`` and ``B_CLK`` of the SRAMs, ``clk`` of a
partition at the top) or a scan-enable pin (``SCE``, ``scan_en`` of a partition). So is every net
ahead of it through buffers, inverters and delay cells, which takes in the reset, clock and
scan-enable trees and the tie cells' nets into reset pins. The partition has 2,422 such nets
and the top 4,084 (release 1.2).

10.2 Threshold
--------------

The threshold is the least DC noise margin of the receiving pins, from the unity-gain points of
each pin's first stage in the kit's transistor models (``make noise-margin``,
``runs/noise_margin.txt``). The table below gives the least margin of each kind of pin over its
held states, as a share of the supply.

============================= ======== ======== ========================================
Pin                           Slow     Fast     Level where the state flips, slow / fast
============================= ======== ======== ========================================
``sg13g2_sdfrbpq_1/RESET_B``  0.422    0.406    0.548 / 0.683 V
``sg13g2_sdfrbpq_1/CLK``      0.434    0.429    0.534 / 0.663 V
``sg13g2_sdfrbpq_1/SCE``      0.432    0.428    0.537 / 0.664 V
``sg13g2_slgcp_1/CLK``        0.428    0.422    0.534 / 0.658 V
Buffers, inverters, delays    >= 0.416 >= 0.416 -
============================= ======== ======== ========================================

The threshold is 0.40 of the supply at both corners, the least margin (0.406, the reset pin
pulled down at the fast corner) rounded down. A glitch that stays under it never reaches the
level where a state flips, 0.13 V or more further on. The SRAMs' clock pins and the partitions'
pins are held to the same threshold.

10.3 Peak
---------

Each judged net is a victim held at its rail by its driver while every aggressor switches at
once and the same way. Its peak at each input pin, as a share of the supply, is the sum over the
aggressors of

    Cc / C x (tau / t) x (1 - exp(-t / tau)),  tau = (R_hold + R_path) x C

where Cc is the aggressor's coupling, C the victim's total capacitance, t the aggressor's edge,
R_hold the driver's holding resistance and R_path the wire's resistance from the driver to the
pin. All of C is put at the pin, so that tau is never too small. A fast edge gives the whole
share Cc / C, and a slow one about R x Cc / t.

- Capacitance and resistance. C and R_path are those of sign-off's parasitics at the corner,
  input pin capacitances from Liberty added. Sign-off's extraction grounds every coupling under
  0.1 fF, which is nearly all of it: ``_01890__tree291`` of the partition carries 1.4 fF of its
  218.9 fF as coupling there. The coupled share is therefore taken from the layout tool's
  extraction of the same database with its pairs kept (219.8 fF in all, 174.9 fF coupled),
  scaled to sign-off's wire capacitance.
- Holding resistance. The secant resistance of the driver's output pulled 0.4 of the supply off
  its rail, the larger of its high and low states, from the kit's transistor models
  (``make noise-holding``, ``runs/noise_holding.txt``): at the slow corner 4,211 ohm for size 1
  buffers and inverters, 2,106, 1,053, 526 and 263 ohm for sizes 2 to 16, 4,088 ohm for the
  high tie cell. A port is driven by ``sg13g2_buf_4``, as the constraints state.
- Aggressors. Every net coupled to the victim is an aggressor, resets and scan enables too,
  since they switch at reset and between shift and capture, but for tie cells' nets, which never
  switch, and for nets of the victim's own tree, which switch with it. Each aggressor's edge is
  the fastest transition at its driver at the corner. Coupling that the extraction does not name
  takes the victim's fastest aggressor edge, and an aggressor with no known edge the fastest of
  the design.

10.4 Scan enables
-----------------

A scan enable is sampled only at a clock edge, so a net that reaches scan-enable pins alone is
judged at the earliest capture edge: the clock period after the earliest clock arrival at a
register, less 0.5 ns for the setup window. An aggressor's part decays by exp(-gap / tau) from the
end of its edge, at its latest arrival, to that time. An aggressor that another clock launches,
or that has no arrival, switches at the capture edge and keeps its whole part. Resets and clocks
act at any time and keep the whole peak.

10.5 The layout tool's estimate
-------------------------------

The router warns of reset nets that switching neighbours could flip, from estimates of its own
(the tools' README, Tools, section 7). The measure must be no kinder: on release 1.2 it flags
every net that the router names, ``_01890__tree291``, ``_01890__tree31``, ``_01890__tree51`` and
``_01890__tree29`` in the partition and ``acq_rst_n`` at the top, at both corners. A layout
passes when no judged net is over the threshold and the router does not warn (``make
tool-noise``).

10.6 The ECO of release 1.3
---------------------------

Release 1.2 has 24 judged nets over the threshold in the partition (slow corner; 21 fast) and
19 at the top (12 fast). The ECO (``eco/xtalk.tcl``) cures them on release 1.2's routed
databases, and from release 1.5 on that release's layouts, in up to 16 rounds that measure the
layout and cure every net over 0.9 of the threshold. The measure is this section's, on the
layout tool's extraction made as sign-off makes its own (the kit's rules, the technology LEF's
via resistances, each corner's capacitance scaled by 1.12 or 0.88) and on a coupling table of
each corner, with that corner's aggressor edges. The cures:

- a tie cell's net into reset pins is split, each group of pins within 12 um getting a tie cell
  of its own;
- a net whose driver's holding resistance exceeds its wire's resistance gets the driver's size
  4, then 8, and a buffer of size 8 then size 16; a scan enable's tree keeps its slow drivers,
  which hold shift-mode hold;
- a net whose driver is of size 16 already gets double spacing before it is split;
- any other net is split: a buffer of size 8 drives the half of its loads farther from the
  driver, and a far group that is compact gets a chain of such repeaters along its route, one
  every 250 um of wire;
- a clock net gets double spacing where its tree gave it no rule, then a driver of size 8; one
  still over the threshold itself gets buffers of size 16 along its route;
- no new cell is placed inside a fence of the floorplan or over a macro (a partition at the top,
  an SRAM in the partition), which has no rows.

Double spacing alone, a metal-only cure, took the partition's nets over the threshold only from
36 to 30 and its worst from 0.72 to 0.62 (run X1): most of a net's coupling is to the wires that
cross it on the layers above and below. The layout tool's own estimate then names one net a
session, and each named net gets a session of the cure. At the top a last session then times
the layout on the layout tool's extraction and gives each buffer or inverter of size 1 on the
worst setup path through ``u_part0/xout_valid[1]`` that drives more than 0.1 pF a size of 4, and
routes its net again with double spacing: that path, the worst of the timing with crosstalk
(section 11), lost 0.078 ns in run X4 to the cure's new wires beside it, and its buffer of size 1
on a 0.17 pF net to loads 700 um apart took 1.7 ns of it at the late load. Without the spacing
the net, with its sharper edge, was routed beside two nets of the clock tree. The functional repair round of the base
flow follows, for the reset's removal checks and the hold that a later clock branch costs. The ECO's planned size, a goal of each
level's ECO sign-off, was at most 200 cells added, 50 resized and 500 nets rerouted at either
level, and 40 cells moved in the partition and 30 at the top, for release 1.3 on P22. The top
of release 1.5 is a new layout (P23), on which the first round finds 46 nets over the
selection share, and the cure's later rules (size 16, double spacing, up to 16 rounds) reroute
more nets: on P23 the ECO takes 38 resized, 24 moved and 652 rerouted at the top, and 20
resized, 12 moved and 295 rerouted in the partition (run X5). The plan for release 1.5 is at
most 200 cells added at either level, 50 resized, 40 moved and 700 rerouted in the partition,
and 70 resized, 60 moved and 900 rerouted at the top.

11. Timing with crosstalk
=========================

A neighbour that switches while a net switches changes the net's delay through their coupling
capacitance Cc. Switching the other way, it makes the net's driver move a charge of 2 x Cc x V
through the coupling; switching the same way, none. Sign-off's extraction grounds every coupling
under 0.1 fF at its value, which counts each coupling once, so its timing leaves this change out.
``make si-timing`` measures it (``tests/noise``), and ``make si-timing-eco`` runs it on the layouts
of the release.

11.1 Capacitance of each net
----------------------------

For each net, the layout tool's extraction of the same routed database with its pairs kept gives
the coupled share r = (coupling to named and unnamed nets) / (its capacitance in all), as for the
glitch measure (section 10.3), and its extractions without and with the metal fill, as
``make fill-timing`` makes them, give q = C with fill / C without. Each capacitance of the net in
sign-off's SPEF, at every node, is scaled by

- q + r on the late side: every coupling counted twice and the fill's part added;
- q - r on the early side: every coupling counted at none and the fill's part kept.

Resistances stay, and the coupling lies along the net as its capacitance does. On release 1.3's
layouts r is 0.83 over all wire of either level (the median net 0.85): at the kit's pitches most
of a wire's capacitance is to the wires beside it and to those that cross it on the layers above
and below. The partition's wire capacitance of 254 pF at the slow corner becomes 62 pF early and
485 pF late.

11.2 Timing
-----------

The timer reads the early file for early arrivals and the late file for late ones, with
on-chip variation and clock reconvergence pessimism removal, as sign-off times. A setup check
then takes the data path and the launching clock path late and the capturing clock path early,
and a hold check the reverse; on the part that both clock paths share the difference is credited
back. A clock net is thus counted late on one side of each check and early on the other, outside
the common path only. The constraints' uncertainties and 5% derates stay as they are.

Three runs a mode and corner, at the slow and fast corners in functional and shift mode:

- the partition alone, under its budgets;
- the top with the partition's timing views, whose Liberty does not carry crosstalk inside the
  partition;
- both levels flat, each partition instance with the partition's files, against the port groups'
  F5 budgets, as ``make flat-timing`` times them; this run counts the crosstalk inside the
  partitions for the top's paths.

The check fails on any endpoint under 0 in either method below, and on a run that stops or ends
without a verdict.

11.3 Methods
------------

- Bounding case: every coupling at twice its value late and at none early, as in 11.1.
- Refined: a neighbour that switches slower than the net moves only part of its swing while the
  net switches. With t_v the net's slowest transition at any of its pins on the late side and
  t_a the neighbour's fastest edge at its driver on the early side, the neighbour moves at most
  min(1, t_v / t_a) of its swing during the net's transition, so its coupling counts with that
  weight on either side. Both slews come from the bounding case's runs, which bound them: a
  net's late transition there is at least its transition under any lesser coupling, and a
  neighbour's early edge at most its edge. Coupling that the extraction does not name, and a
  neighbour that has no timed edge, keep the weight 1.

A refinement by switching windows, which would drop a neighbour whose transitions cannot overlap
the net's, is not applied: the windows are taken from the bounding case's arrivals, and on these
layouts the late arrivals of the failing paths lie more than a clock period after their early
ones, so their windows cover the whole cycle and nothing would be dropped.

11.4 Pessimism and what is left out
-----------------------------------

Pessimistic: every neighbour switches at once and against the net (or with it) over the net's
whole transition, whatever its logic and its timing; constants and nets that case analysis holds
count as switching neighbours; the coupled share is that of the extraction without the fill,
although the fill stands between some wires; the late and early capacitance are each applied to
every net of a path together.

Left out: coupling between the top's wires and the partition's across the partition's outline,
since each level is extracted alone (the partition's abstract blocks Metal1 to TopMetal1, and the
top routes no signal over it); the shape of the noise waveform beyond the change of a lumped
load; crosstalk glitches, which section 10 measures.

11.5 Check of the check
-----------------------

``make si-timing-planted`` couples only the nets of the partition's path of least setup slack
(``tests/cases/si_planted_nets.txt``, written by ``tests/noise/si_plant.tcl``: 39 nets, +0.350 ns
on sign-off's parasitics), each at its whole capacitance, and keeps every other net at sign-off's
capacitance with the fill. The run must miss at that path's endpoint.
