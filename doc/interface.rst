.. ============================================================================
.. interface.rst : ports, packets, records and ordering rules
.. ============================================================================

==========================================
stallion-fie interface
==========================================

This document gives everything that is seen at the ports of ``fie_top`` and of the partition
``fie_part``: the signals, the packets that configure the engine, the records that it returns,
and the outcome wherever two requests can meet on one address or resource. The arithmetic and
the schedule are in the specification (``doc/plan.rst``).

1. Top-level ports
==================

1.1 Signals
-----------

The top level has the ports below. Both streams follow AXI4-Stream: a transfer happens on a
rising clock edge where ``tvalid`` and ``tready`` are both 1.

=============== ===== ====== ========= ===================================================
Port            Dir   Width  Clock     Function
=============== ===== ====== ========= ===================================================
clk             in    1      -         core clock, 128 MHz
acq_clk         in    1      -         acquisition clock, 62.5 MHz, asynchronous
rst_n           in    1      async     core reset, active low
acq_rst_n       in    1      async     acquisition reset, active low
acq_tdata       in    16     acq_clk   input word
acq_tvalid      in    1      acq_clk   input word valid
acq_tlast       in    1      acq_clk   last word of a packet
acq_tready      out   1      acq_clk   engine accepts a word
res_tdata       out   32     clk       result word
res_tvalid      out   1      clk       result word valid
res_tlast       out   1      clk       last word of a record or readout
res_tready      in    1      clk       consumer accepts a word
scan_en         in    1      -         scan shift enable
test_mode       in    1      -         test mode, reset bypass, clock gate enable
scan_in         in    10     -         scan chain inputs
scan_out        out   10     -         scan chain outputs
=============== ===== ====== ========= ===================================================

``acq_clk`` may stop between words once it has given one edge after the edge that took a
packet's last word.

1.2 Timing at the ports
-----------------------

The external budgets of the streams are given below. They count from the mean clock arrival at
the port registers.

============================ =========== ========================================
Ports                        Clock       Budget
============================ =========== ========================================
acq_tdata, tvalid, tlast     acq_clk     input delay 6.4 ns of 16.0 ns
acq_tready                   acq_clk     output delay 6.4 ns
res_tdata, tvalid, tlast     clk         output delay 3.9 ns of 7.81 ns
res_tready                   clk         input delay 3.9 ns
============================ =========== ========================================

Every stream output comes from a flop, and every stream input goes into a flop or into a small
amount of logic before one.

1.3 Throughput
--------------

At SPC = 1, the built setting, the engine takes a frame every 16,119 core cycles, which is
125.9 us at 128 MHz and 32.5 Mpixel/s. The acquisition stream can carry 62.5 Mpixel/s, so over a
run of frames ``acq_tready`` holds the input to about half of that peak. No frame is dropped.
At SPC = 2 a frame takes 8,176 core cycles, less than the 8,390 cycles in which a frame packet
can arrive, and the input runs at its peak. The schedule is in the specification, section 3.

2. Input packets
================

2.1 Header
----------

Every packet starts with a header word, whose bits [15:12] give the type. Bits [11:0] are
ignored. The packet types are listed below.

====== ================= ============================================================ =======
Type   Packet            Words after the header                                        Length
====== ================= ============================================================ =======
1      frame             4,096 pixels, row-major, row 0 column 0 first                4,097
2      window            64 entries w(0) .. w(63), Q1.15                               65
3      weight            wt, then the slice shift in bits [4:0]                        3
4      reference reset   none                                                          1
5      readout           none                                                          1
====== ================= ============================================================ =======

``acq_tlast`` must be 1 on the last word of each packet and only there.

2.2 Values
----------

A window entry above 0x7FFF is taken as 0x7FFF. A slice shift above 16 is taken as 16, and bits
[15:5] of that word are ignored. The weight is an unsigned integer multiplier of the
interpolated pixel.

2.3 Errors
----------

A packet of an unknown type, a packet whose ``tlast`` comes before its last word, and a packet
without ``tlast`` on its last word are dropped, and each counts one error. A packet that is too
long is discarded through its ``tlast``. A dropped frame leaves its raw half free. A dropped
window packet marks the pending window table as not valid, so a window packet received earlier
and not yet applied is discarded with it. A dropped weight packet leaves the pending weight and
shift as they were. The error count is 8 bits wide, saturates at 255 and
is cleared by ``rst_n``. Every record and readout header reports it.

3. Result stream
================

3.1 Drift record
----------------

One drift record of three words is sent for each frame, once the frame's shift-and-accumulate
step has completed. ``res_tlast`` is 1 on the third word. The fields are listed below.

====== ========= ==============================================================
Word   Bits      Field
====== ========= ==============================================================
0      [31:28]   record type, 0x1
0      [27:16]   frame number, counted from 0 after ``rst_n`` over the frames that give a record,
                 wrapping at 4,096
0      [15:8]    error count, the count as it stands when the record's first word enters the
                 output FIFO
0      [7:3]     0
0      [2]       schedule fault: a step found a partition still busy (sticky since ``rst_n``);
                 never set in correct operation
0      [1]       reference-valid flag used by this frame (0: no reference, drift 0)
0      [0]       sticky saturation since ``rst_n``, this frame's accumulation included
1      [31:16]   dy, sign-extended from 10 bits, in 1/16 pixel
1      [15:0]    dx, sign-extended from 10 bits, in 1/16 pixel
2      [31:16]   0
2      [15:0]    peak height v0, 16-bit signed
====== ========= ==============================================================

The drift (dy, dx) of a frame is the displacement of the frame from the reference: a frame equal
to the reference moved down by d rows gives dy = 16 d.

3.2 Readout packet
------------------

A readout packet has 4,097 words, with ``res_tlast`` on the last. Word 0 is the header,
{4'h2, 12'h000, error count [7:0], 8'h00}, the count as it stands when the header enters the
output FIFO. Words 1 to 4,096 are the accumulator values acc(r, c)
in row-major order, as 32-bit unsigned words.

3.3 Back-pressure
-----------------

The result stream obeys ``res_tready`` at every word. ``res_tdata`` and ``res_tlast`` are held
while ``res_tvalid`` is 1 and ``res_tready`` is 0. The output FIFO holds 32 words besides the
word on the result port. The engine starts a frame only when the FIFO has three free entries,
room for its record, and a readout only when it has one, for the header. It then sends the
readout's values in bursts of 16, each only when the FIFO has room for it, so a stalled consumer
stops the engine between frames or between bursts and never loses a word. ``acq_tready`` then
falls once both raw halves are full.

4. Ordering and conflicts
=========================

4.1 Configuration against frames
--------------------------------

A configuration packet (window, weight, reference reset, readout) applies to the frames that
follow it in the stream. The packet's header waits, undecoded, at the head of the 16-word input
FIFO until every frame before it has started its row pass (FWD-ROW), so ``acq_tready`` falls
once that FIFO is full. The window, weight
and shift then go to a pending copy, and the pending copy becomes active when the next frame
starts. A reference reset clears the reference-valid flag when the next frame starts. Two
configuration packets of one kind without a frame between them apply together to the next
frame, and the later one wins.

4.2 Readout against accumulation
--------------------------------

A readout streams the accumulator once the frame before it has been accumulated. The engine
finishes the frame in progress, then reads the accumulator, and starts no frame until the last
readout word is in the output FIFO. The accumulator's read-modify-write in the shift step and
the readout therefore never meet. A readout before the first frame after ``rst_n`` returns the
accumulator SRAM as it stands, which is not defined after power-up.

4.3 Raw SRAM read against pixel write
-------------------------------------

A frame arrives into one half of the raw ping-pong while the engine reads the other half, so a
read and a write never meet on one address. On the single port of the raw SRAM, a read has
priority over a pixel write. The write waits in a two-word buffer, which never overflows,
because reads leave at least one free cycle in two on average and pixels arrive at most one in
two cycles.

4.4 Resets
----------

The outcome of each reset alone is given below.

===================================== ==========================================================
Event                                 Outcome
===================================== ==========================================================
``rst_n`` in mid-frame (processing)   The frame is lost and gives no record. Every core register
                                      returns to its default (section 5). Result words not yet
                                      sent are lost. ``acq_tready`` is 0 until both domains are
                                      out of reset.
``rst_n`` in mid-packet               The packet is dropped without an error count. After the
                                      release, the remaining beats of that packet are accepted
                                      and discarded through ``tlast``. The first word after
                                      them is decoded as a header.
``rst_n`` at an ``acq_clk`` edge      ``acq_tready`` falls at the assertion. A word offered at an
                                      edge that the assertion meets within the flops' setup or
                                      hold time can count as transferred at the source and not
                                      in the engine, or the reverse. The engine's packet
                                      boundary is then one word off: one more packet is
                                      discarded, or a word that is not a header is decoded as
                                      one. That word counts as an error, unless it has
                                      ``tlast`` and the type of a reference reset or a readout,
                                      which is then carried out.
``acq_rst_n`` in mid-packet           The packet is dropped without an error count. The core
                                      keeps running, and every packet whose last word was
                                      transferred before the assertion completes. A word
                                      offered at an edge that the assertion meets within the
                                      flops' setup or hold time is taken or not, and a packet
                                      that it ends completes or is dropped. The first word
                                      after the release is a header. A packet already counted
                                      as an error keeps its count. This also ends the
                                      discarding of the rest of a packet that ``rst_n`` cut.
First transfer after a release        Accepted in the first cycle in which ``acq_tready`` is 1.
                                      ``acq_tready`` rises at the third ``acq_clk`` edge after
                                      the later release, or the fourth where the release meets
                                      an edge, when the input FIFO has room.
``res_tvalid`` during ``rst_n``       0.
``test_mode`` change                  Allowed only while ``rst_n`` is asserted.
===================================== ==========================================================

5. Defaults after rst_n
=======================

After ``rst_n`` the engine holds the values below. The accumulator and reference SRAMs are not
cleared. The first frame after the reference-valid flag is cleared overwrites the accumulator,
and the reference is not used before the reference column pass rewrites it.

============================= ======================
Item                          Default
============================= ======================
Window table                  all entries 0x7FFF
Weight wt                     1
Slice shift                   0
Reference-valid flag          clear
Sticky saturation             clear
Error count, frame number     0
Raw halves                    both free
============================= ======================

6. Partition ports
==================

6.1 Signals
-----------

The partition has the ports below. Every port except ``clk``, ``scan_en``, ``test_mode`` and the
scan chains is captured or launched by a flop at the partition edge. Three widths follow
``SPC``, and the table gives them with their values at SPC = 1, the built setting.

============ ===== =============== =========================================================
Port         Dir   Width           Function
============ ===== =============== =========================================================
clk          in    1               core clock
rst_n        in    1               core reset, a registered copy from the top
scan_en      in    1               scan shift enable
test_mode    in    1               test mode
scan_in      in    2               scan chain inputs
scan_out     out   2               scan chain outputs
ctl_op       in    4               operation, taken with ``ctl_start``
ctl_start    in    1               one-cycle start pulse
ctl_arg      in    20              operation argument
sts_busy     out   1               1 while an operation runs
win_coef     in    16 x SPC (16)   SPC window coefficients, lane 0 in [15:0], lane 1 in
                                   [31:16] at SPC = 2
pix_data     in    16              pixel
pix_valid    in    1               pixel for this partition
pix_first    in    1               with ``pix_valid``, the first of this partition's 1,024
                                   pixels
pix_half     in    1               raw half of the pixel
xin_data     in    32 x SPC (32)   from the crossbar
xin_valid    in    1               ``xin_data`` valid
xout_data    out   32 x SPC (32)   to the crossbar
xout_valid   out   2               bit 0 qualifies [31:0] (all 64 bits in a corner turn)
                                   and bit 1 [63:32] at SPC = 2, as 6.5 gives at SPC = 1
============ ===== =============== =========================================================

6.2 Operations
--------------

An operation starts in the cycle T0 in which ``ctl_start`` is 1 on the pin. The operations are
listed below, with the pairs of SPC = 2. At SPC = 2 a full-rate pass takes one pair of samples
a cycle, 512 pairs. At SPC = 1 it takes one sample a cycle, 1,024 samples, as 6.5 gives.

=================== ===== ======================================================================
Operation           Code  Function
=================== ===== ======================================================================
FWD_ROW             1     raw half arg[0] -> unsigned window -> FFT -> work, row layout.
                          Pair i = 32t + m is (t, m) and (t, m + 32), coefficients w(m),
                          w(m + 32)
CT                  2     corner turn, phases k = 0 .. 3 of 128 beats
FWD_COL             3     work -> signed window -> FFT -> work (arg[0] = 0) or reference
                          (arg[0] = 1). Pair i = 32c + m is (m, c) and (m + 32, c) along the
                          column, coefficients w(m), w(m + 32)
WHITEN_INV_COL      4     F and R out on ``xout``, W back on ``xin``, window lane arg[0],
                          IFFT -> work, column layout
INV_ROW             5     work -> signed window -> IFFT -> work and ``xout``; coefficients
                          w(m + 32), w(m)
SHIFT               6     source and destination roles of the shift step
READ_ACC            7     16 accumulator values from local address arg[9:0]
PEEK                8     real parts of work[arg[9:0]] and work[arg[19:10]]
=================== ===== ======================================================================

A partition learns its own number p from ``ctl_arg[19:18]`` of every operation but PEEK, which
uses those bits for its second address. CT and the SHIFT source role depend on it.

For the full-rate passes (FWD_ROW, FWD_COL, INV_ROW) the coefficients of pair i are on
``win_coef`` in cycle T0 + WIN_LAT + i. For the passes fed from ``xin`` (WHITEN_INV_COL and the
SHIFT destination) the coefficient of a beat is on ``win_coef`` in the named lane in the same
cycle as the beat is on ``xin_data``. The latency constants are in ``fie_pkg``.

6.3 Beats on xout and xin
-------------------------

The beats of each operation at SPC = 2 are given below. Section 6.5 gives them at SPC = 1.

=================== ========================================================================
Operation           Beats at SPC = 2
=================== ========================================================================
CT                  Phase k reads slot p XOR k in order t = 0 .. 15, c = 0 .. 7: [31:0] is
                    sample (t, c) and [63:32] sample (t, c + 8) of the slot. The receiver
                    writes xin beat j to slot p XOR (j / 128) in the same order.
WHITEN_INV_COL      Beat i sends F in [31:0] and R in [63:32] of column c = i / 64 and
                    ky = (i mod 64) / 2 + 32 (i mod 2), with ``xout_valid`` = 01. W returns
                    in xin [31:0] in the same order.
INV_ROW             One beat for each IFFT output pair (k, k + 32) of row t: [15:0] and
                    [31:16] are their real parts, [41:32] is the local address {t, k}. The
                    order of beats is free.
SHIFT source        For t = 0 .. 15 and u = 0 .. 64, beat (t, u) in cycle
                    T0 + SRC_LAT + 65 t + u carries column ix + u of rows 16d + t + iy (in
                    [15:0]) and 16d + t + iy + 1 (in [31:16]) where this partition holds the
                    row and the column lies in the frame, else 0.
SHIFT destination   In the cycle of source beat (t, u), u = 1 .. 64, acc(t, u - 1) is on
                    [63:32] with ``xout_valid`` bit 1. The new value and the slice return in
                    xin [31:0] and [47:32], one beat per output in row-major order.
READ_ACC            16 consecutive values on [63:32] with ``xout_valid`` bit 1, the first
                    in cycle T0 + READ_LAT.
PEEK                One beat in cycle T0 + PEEK_LAT, real parts in [15:0] and [31:16].
=================== ========================================================================

The SHIFT argument is: [0] source role on, [2:1] destination partition d served as a source,
[3] destination role on, [4] destination window lane, [10:5] iy, [16:11] ix (signed), [17] raw
half, [19:18] the partition's own number. At SPC = 2 both lanes of a paired step start in the
same cycle, and a partition can be a source for one lane and the destination of the other.

6.4 Pixels
----------

Pixel i of a frame (row-major) goes to partition i / 1024 with ``pix_valid``, at local address
i mod 1024, in the raw half ``pix_half``. ``pix_first`` marks local address 0 and restarts the
partition's count, so a dropped short frame leaves no offset behind. At most one pixel a cycle
is sent.

6.5 One sample a cycle
----------------------

With ``SPC`` = 1 in ``fie_pkg``, the default and the built setting, the partition handles one
sample a cycle. ``win_coef`` is 16
bits, ``xin_data`` and ``xout_data`` are 32 bits, and ``xout_valid`` keeps both bits: bit 0
marks the first word of a sample (a corner-turn sample, F, source pixels, a peek or INV_ROW
beat) and bit 1 the second (R, an accumulator word). The two bits are never set together. The
operation codes, the argument fields and the rules of 6.2 hold, except that argument bit 4
(window lane) is not used. The beats of each operation are given below.

=================== ========================================================================
Operation           Beats at SPC = 1
=================== ========================================================================
FWD_ROW, FWD_COL,   1,024 samples, sample i = 64 b + m, transform b (local row t, or local
INV_ROW             column c in FWD_COL), element m = 0 .. 63 in natural order. The
                    coefficient of sample i is on ``win_coef`` in cycle T0 + WIN_LAT + i:
                    w(m) for the forward passes, w((m + 32) mod 64) for INV_ROW.
CT                  Phase k = 0 .. 3 of 256 beats reads slot p XOR k in order t = 0 .. 15,
                    c = 0 .. 15, one sample (t, c) of the slot a beat on [31:0]. The receiver
                    writes xin beat j to slot p XOR (j / 256) in the same order, five edges
                    after the read (section 4.3 of the specification).
WHITEN_INV_COL      Sample i = 64 c + ky (ky = 0 .. 63 in natural order): F in cycle
                    T0 + WHITEN_XOUT_LAT + 2 i with ``xout_valid`` = 01, R of the same sample
                    in the next cycle with ``xout_valid`` = 10. W returns in xin [31:0], one
                    beat a sample in the same order, at most one beat every two cycles, with
                    its coefficient w((ky + 32) mod 64) on ``win_coef`` in the same cycle.
INV_ROW             One beat for each IFFT output: [15:0] its real part, [25:16] the local
                    address {t, k}, ``xout_valid`` = 01. The order of beats is free.
SHIFT source        For t = 0 .. 15 and u = 0 .. 64, beat (t, u) in cycle
                    T0 + SRC_LAT + 2 (65 t + u) carries column ix + u of rows 16 d + t + iy
                    (in [15:0]) and 16 d + t + iy + 1 (in [31:16]), 0 where this partition
                    does not hold the row or the column lies outside the frame,
                    ``xout_valid`` = 01.
SHIFT destination   In the cycle after source beat (t, u), u = 1 .. 64, acc(t, u - 1) is on
                    [31:0] with ``xout_valid`` = 10. The new value returns in xin [31:0]
                    with ``xin_valid``, and its slice in xin [15:0] in the next cycle with
                    ``xin_valid`` = 0, one output in row-major order at most every two
                    cycles. The slice's coefficient w(c) is on ``win_coef`` in the cycle of
                    the slice.
READ_ACC            16 consecutive values on [31:0] with ``xout_valid`` = 10, the first in
                    cycle T0 + READ_LAT.
PEEK                One beat in cycle T0 + PEEK_LAT, real parts in [15:0] and [31:16],
                    ``xout_valid`` = 01.
=================== ========================================================================

Both partitions of a paired step (WHITEN_INV_COL, SHIFT) start in the same cycle and send on the
same cycles, so every partition sends first words on the same parity and second words on the
other. The top's single lane serves the pair's two partitions on alternate cycles, the second
one a cycle later than the first. The two destinations of a shift pair lie 32 rows apart, so no
partition is a source for both.
