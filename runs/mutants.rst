.. ============================================================================
.. mutants.rst : coverage and mutant runs of the full-chip bench
.. ============================================================================

==========================================
Coverage and mutants
==========================================

1. Run M1 (commit 85fdf9d)
==========================

``signoff run signoff/fie_top.toml --only coverage,mutants`` on commit 85fdf9d passed the
mutant bars, with seven survivors. Branch coverage was 89.0% before the twiddle ROM kept only
its reachable entries, and 96.7% after. The survivors were:

==== ========================================================================== ==============
No.  Mutant                                                                     Outcome
==== ========================================================================== ==============
1    ``fie_frame_seq``: next_state[2] stuck at 0 in the peak capture            no effect (a)
4    ``fie_cordic_stage``: stage 2 ``out_y`` never reset                        no effect (b)
5    ``fie_async_fifo``: word 1 never reset                                     no effect (c)
30   ``fie_cmul``: bit 0 of the negative saturation value stuck at 1            unreachable (d)
90   ``fie_part``: ``stream_count`` never reset                                 no effect (e)
95   ``fie_config``: ``weight_we`` inverted for the pending weight              killed
101  ``fie_part`` (u_part2): ``count[0]`` inverted in the ``xout`` select        killed
==== ========================================================================== ==============

Mutant 95 is killed by two new cases: in ``malformed``, a good weight packet followed by a
dropped long weight packet and a frame (the readout must show the first weight), and in
``acq_reset``, a weight packet cut by ``acq_rst_n`` after its weight word. Mutant 101 is killed
in ``ref_reset`` by two frames whose drifts (-24, +1.5) and (+20, -2.5) put the peak in rows 40
and 20, so that the neighbour reads reach ``u_part2`` and ``u_part1``. Each kill was reproduced
by hand on a copy of the RTL with the mutant applied, which then failed the named run, while the
unchanged copy passed.

The reasons why the other five change no output are:

a. Between the neighbour reads and the shift step the peak tracker can't change. Its input is
   gated by the crossbar's INV-ROW mode, which has ended, and its pipeline is empty, which the
   assertion ``a_inv_row_beats_in_time`` of the frame sequencer checks in every bench run. A
   second capture writes the same value. The mutant prover treats the partitions' outputs as
   free inputs and so can't see it.
b. The register loads every cycle from stage 1, which is held at zero during reset, and the
   core reset lasts at least two edges (two-stage synchronizer), so it reads 0 after reset
   anyway. Its value also travels with a clear valid bit.
c. The FIFO reads only words between its pointers, and both pointers are cleared by resets that
   come from the same ``rst_n``, so every word read was written after the last reset.
d. The twiddle multiply's saturation needs an input magnitude of at least 32,766, while every
   input comes out of two halving butterflies and stays at or below about 16,383. Over all
   bench runs the largest stage-0 input is 16,365.
e. The counter is cleared at every operation start and read only during an operation that needs
   that start.

Resets 1,700 to 3,500 cycles into a frame, each followed at once by two frames, from all-ones
and random starting states, were also run with mutants 4, 5 and 90 on, and passed, which agrees
with the arguments above. These five stay survivors for the mutant check, since its prover
leaves them undecided.

2. Run M2 (commit 5b1c646)
==========================

The area cuts changed the RTL, so the draw changed. The full-chip bench caught 25 of 30 mutants
over all modules (83.3%, 2 more proved equivalent), below the bar of 85%, and met the control
bar. The survivors were mutants 2, 25, 31, 90 and 98, which change no output for the reasons of
section 1 (2 as a; 25, the twiddle multiply's saturation, as d; 31, a window pipeline flag
loaded every cycle, and 90 as b and e; 98, a clock-gate enable that only gates more often), and
two that change outputs:

==== ========================================================================== ==============
No.  Mutant                                                                     Outcome
==== ========================================================================== ==============
0    ``fie_pix_packer`` (u_part1): write-buffer entry 0, word address bit 2     killed
     stuck at 0
14   ``fie_fft_dot`` (u_part3): bit 1 of the twiddle product's third term       survivor
     stuck at 0
==== ========================================================================== ==============

The write buffer's two entries alternate, so entry 0 takes only even words while every frame
gives a partition an even number of words. A dropped short frame can leave an odd count behind.
The short frame of ``malformed`` now ends on pixel 1,044, which leaves ``u_part1`` with five
words, so that the next frame's odd words pass through entry 0. With the mutant applied by hand
to a copy, ``malformed`` fails at output word 4, and the unchanged design passes.

Mutant 14 changes a product by 2 before the rounding at 2^14, so it reaches an output only when
a sum lies within 2 of a rounding boundary and the error then survives the later stages. The
FFT's unit test catches it (it compares every output of the transform with the model), but the
full-chip bench sees the transforms only through the drift, the peak height and the accumulator.
It stays a listed survivor.

3. Run M3, partition level (commit after c544eea)
=================================================

``signoff run signoff/fie_part.toml --only coverage,mutants`` drew 30 mutants in the partition.
The full-chip bench alone caught 25 of them, since it sees the partition only through the top's
ports. Two changes raised this to 27 of 30 (90%), with 18 of 20 control mutants:

- Both resets now fall on an edge at the start of every run, so that a run from random states
  clears every flop before the first clock edge. The full-chip bench then catches mutant 19, a
  reset wrapper held released.
- The partition's own self-checking bench (``tests/unit/part/fie_part_tb.sv``) runs as an extra
  bench of the partition's sign-off. It checks every beat of every operation at the partition's
  ports against the model, and its ``reset`` run resets the partition in the middle of
  operations, which catches mutant 10 (the raw-stream occupancy never reset).

The survivors are mutant 17 (the reorder buffer's storage never reset: every shift step fills
all 32 entries before the first read), 23 (a held bit of ``xout_data[63:32]`` during PEEK, which
the interface leaves undefined there), 25 (the butterfly's saturation, unreachable as in d
above), 91 (``busy`` stuck at 1 in the INV_ROW select, which ``op_held`` already implies in every
reachable state) and 108 (extra raw SRAM reads for rows outside the partition, whose data is
dropped, and which the write buffer absorbs at the full pixel rate).

4. Coverage after the new cases
===============================

On commit 966ec71 the bench covers 99.6% of lines and 98.4% of branches (736 of 748). The
uncovered branches are the saturation arms of the twiddle multipliers (unreachable, as in d),
the default arms of two state machines (no state code reaches them), the test-mode arm of the
reset wrapper (the bench holds ``test_mode`` at 0), and one arm of the frame sequencer's raw-half
bookkeeping that needs a frame to finish arriving in the cycle another frame starts.

5. Runs M4 and M5, top level (commits c86c0ef and after)
========================================================

The top's whole sign-off run T1 (``runs/signoff_top.rst``) caught 25 of 30 mutants (83.3%)
against the bar of 85%. Its new survivor was mutant 10, bit 0 of the active window table's
entry 14 stuck at 1: every window that the bench applied had entry 14 odd (Hann gives 13,187),
so the mutant changed nothing. ``window_max`` now ends with a Tukey window of taper 0.5, whose
entry 14 is 31,520, and a frame. With the mutant applied by hand to a copy of the RTL
(``active_win[14]`` ORed with 1), ``window_max`` fails at output word 11 (peak 0xe3d against
0xe3e), and the unchanged copy passes.

Run M4 (``signoff run signoff/fie_top.toml --only mutants``, on c86c0ef with a first form of
the new ``core_reset`` case) caught mutant 10, but mutant 26 survived: ``out_room`` of the
result FIFO never reset. The bench now resets twice at the start (commit 7bd85cd, for the
gate-level runs), and in the mutant the free-entry count keeps counting up through the first
reset and its release, while the FIFO is empty and the result port pops, until it reads 32
again; every later reset found the FIFO empty. A new stimulus event holds ``res_tready`` low
(kind 5 of the vector files, ``model/gen_cases.py``), and ``core_reset`` now ends with a frame
and a readout while ``res_tready`` is held low, so that the record and the readout's first
words fill the result FIFO, then ``rst_n``, and two more frames. A first form held three
words only, one record, and the mutant, which pops one word each cycle of the reset, had
counted back to 32 by the release. With the FIFO full, the mutant written as sign-off writes
it (the free-entry count clocked with no reset) fails ``core_reset`` at output word 4,115 from
all-zero and all-one starting states, and the unchanged design passes.

Run M5 (``signoff run signoff/fie_top.toml --only mutants -j 6``, on the commit that adds the
event) caught 26 of 30 mutants (86.7%, 2 more proved equivalent) against the bar of 85%, and
18 of 20 control mutants (90%) against 70%. The survivors are mutants 2, 14, 25 and 31 (the
reasons of sections 1 and 2: 2 as a, 14 as in section 2, 25 as d, 31 a window pipeline flag
loaded every cycle), and the control mutants 90 (as e) and 98 (a clock-gate enable that only
gates more often).

6. Runs M6 to M9, SPC = 1 (commits da78512 to 08a6ed7)
=======================================================

With ``fie_pkg::SPC`` = 1 as the package default, coverage and mutants were run at both levels
with ``signoff run signoff/NAME.toml --only coverage,mutants -j 4``. The runs are listed below,
with the survivors of the draw over all modules before the semicolon and those of the control
draw after it.

==== ====== ======= ============================== ============================== ================
Run  Level  Commit  Coverage (lines, branches)     Mutants caught (all, control)  Survivors
==== ====== ======= ============================== ============================== ================
M6   top    da78512 99.6% (1,883 of 1,891), 98.5%  27 of 30, 19 of 20             1, 11, 31; 96
M7   part   95c0a6b 100% (668 of 668), 97.6%       26 of 30, 18 of 20             12, 18, 20, 30;
                                                                                  91, 103
M8   part   c72bfb4 100% (668 of 668), 99.0%       28 of 30, 18 of 20             12, 30; 91, 103
M9   top    08a6ed7 99.6% (1,883 of 1,891), 98.5%  28 of 30, 19 of 20             1, 31; 96
==== ====== ======= ============================== ============================== ================

The top's design list had lacked the serial FFT's two files, so the mutant check could not read
the RTL at SPC = 1 and coverage left the serial FFT out; da78512 adds them. The top now has an
extra bench, the same full-chip bench at ``FIE_SPC=2`` (workload, throughput and core_reset).
Coverage builds it from the sources with the define, and its throughput run gives 8,176 cycles a
frame. The mutant check builds every bench on the RTL as Yosys elaborates it at the package's
SPC, so there these runs repeat their SPC = 1 forms (16,119 cycles a frame). The bench check,
and with it the figure ``bench_frame_cycles``, reads only the design's own runs; the workload run
prints no frame figure, so the figure comes from the throughput run at SPC = 1.

An SPC = 2 extra bench of the partition was also tried. Coverage passed, but the mutant check
could not run: the partition's ports at SPC = 1 are half as wide as the SPC = 2 bench drives,
and its unmutated ``passes`` run failed. The partition's SPC = 2 runs stay in
``tests/unit/part/run.sh``, which ``make unit`` runs.

Code that only SPC = 2 uses is not counted: 24 coverage points at the partition and 38 at the
top lie in code that constants switch off. The top's SPC = 2 runs reach 14 of those 38, which
the check then counts (24 lines and 14 branches, all covered); with the design's bench alone the
top covers 99.57% of lines (1,859 of 1,867) and 98.43% of branches (751 of 763). The uncovered
branches at both levels are those of section 4; at the partition the new whitening case of M8
also reaches the saturation arms of the W16 multiplier and the test-mode arm of the reset
wrapper.

The survivors and their outcomes are listed below.

===== ===== ============================================================================ ==========
Level No.   Mutant                                                                       Outcome
===== ===== ============================================================================ ==========
top   1     ``fie_frame_seq``: next_state[2] stuck at 0 in the peak capture              no effect
top   11    ``fie_shift_lane``: bit 3 of the registered shift stuck at 0                 killed
top   31    ``fie_window`` (u_part3): ``signed_pipe`` never reset                        no effect
top   96    ``fie_acc_ctl`` (u_part0): ``dest_beat`` stuck at 1 in the odd-value clock   no effect
            gate's enable
part  12    ``fie_fft_serial``: ``c64_tag_pipe`` never reset                             no effect
part  18    ``fie_reset_sync``: ``rst_n`` inverted in the test-mode arm                  killed
part  20    ``fie_fft_bf`` (distance-4 stage): clamp test ``half == 16'h8000`` with bit  killed
            3 inverted
part  30    ``fie_raw_stream``: ``stage_offset`` never reset                             no effect
part  91    ``fie_part_seq``: ``busy`` stuck at 1 in the INV_ROW select                  no effect
part  103   ``fie_fft_sdf_serial`` (distance-2 stage): ``second`` stuck at 0 in the      unreachable
            output valid
===== ===== ============================================================================ ==========

Top mutant 11 survived because no run set bit 3 of the shift (8 to 15) without a saturated
slice: ``saturation`` uses shift 8 with weight 0xFFFF, whose slice clamps with either shift, and
``config`` has the sticky bit set from its second frame. ``ref_reset`` now ends with weight 256
and shift 10 and two frames (38b1652), whose slices stay below 0xFFFF. With the mutant's
``.cmd`` file from M6, pointed at the ``ref_reset`` run of the same build, the run fails at
output word 18, the record of frame 6 (0x10060003 against 0x10060002, the sticky bit), and
passes without the mutant. M9 catches it in ``ref_reset``.

Partition mutant 18 survived because no run raised ``test_mode``. The partition bench's
``reset`` run now raises ``test_mode`` in mid row pass, where the pass must stay busy, then
asserts ``rst_n``, where ``sts_busy`` must fall at once, and releases the reset after
``test_mode`` falls (c72bfb4). With the mutant's ``.cmd`` file from M8, the run fails at cycle
12,428 (``sts_busy`` 0, expected 1), and passes without the mutant.

Partition mutant 20 needs a half difference of -32,760 in the distance-4 butterfly, that is
operands near -32,767 and +32,753 four samples apart, which the bench's random windows and
whitening values (within 16,384 in magnitude) never give. At SPC = 1 the ``passes`` run now adds
a whitening step whose column 5 of W holds -32,768 at ky mod 8 = 0 .. 3 and 32,754 at 4 .. 7
under a flat window of 0x7FFF, and a peek of ky = 24 and 56 in that column, the outputs that the
clamp reaches (c72bfb4). With the mutant's ``.cmd`` file from M7, ``passes`` fails at beat
13,313 (0xa002 against 0xa004 at ky = 56), and passes without the mutant.

The reasons why the other survivors change no output are:

- Top 1 is survivor a of section 1: the capture also acts on the step into SHIFT_A, which
  writes the same values.
- Top 31 loads every cycle from ``signed_mode``, which the sequencer holds at 0 in reset, and
  the partition's reset lasts at least two edges, so it reads 0 at the release anyway; its
  value only aligns ``out_lo``, which travels with a clear valid bit (as 31 of M5).
- Top 96 opens the gate in every cycle of an odd column and in idle cycles. At SPC = 1 the
  last load before the even beat that reads ``odd_hold`` is still the one in the second cycle
  of the odd beat, and ``odd_hold`` reaches ``out_value`` only in a destination beat: a
  clock-gate enable that gates less often, as 98 of M5.
- Partition 12 keeps stale tags after a reset only for the first three advances, whose samples
  have clear valid bits, and a tag only steers its own sample; the first valid sample reaches
  that register 48 advances later.
- Partition 30 is loaded every cycle and read only in a push, whose valid bit is reset; it holds
  a fresh value three cycles after the reset, before any push can come.
- Partition 91 is redundant logic: ``op_held`` is OP_NOP whenever ``busy`` is 0, since both are
  set at the start and cleared at the finish and by the reset (as 91 of M3).
- Partition 103 differs only when the valid bit changes inside an aligned block of four
  positions. The FFT advances only on a valid sample or a flush, each transform is 64 samples
  from position 0, and a partition takes its next start only after its DONE figure, which
  includes the flush, so every block of four carries one valid value. Only a start before the
  DONE figure, which the interface does not allow, would show it.

These seven stay survivors for the mutant check, since its prover leaves them undecided.

7. The partition's mutants at a release
=======================================

A release counts only the design's own bench: for the partition, the full-chip bench with the
mutant in ``u_part0``. The partition's own bench (``tests/unit/part/fie_part_tb.sv``, an extra
bench of its sign-off) does not count there. In W6 the full-chip bench alone caught 25 of the
30 drawn mutants (83.3%, under the bar of 26): the partition's own bench alone caught 8 (a
raw-stream ``occupancy`` that no reset clears), 18 (``rst_n`` inverted in the reset wrapper's
test-mode bypass) and 20 (the butterfly's 0x8000 test), and 12 and 30 survive both benches
(section 6).

Mutant 8 shows only when ``rst_n`` comes while the partition still reads a frame from the raw
frame SRAM, so that ``occupancy`` is not 0. The ``core_reset`` case sent its first ``rst_n``
1,500 core cycles after a frame's last word, when the raw reads had ended. With the mutant
bench of W6 (its ``bench0`` build, ``+signoff_mutant=8``) and the case's reset moved to 300,
500, 700 and 900 cycles after the last word, the mutant failed every run and the design passed
it; at 0 and from 1,100 cycles on the mutant passed. ``core_reset`` now keeps its reset at
1,500 cycles and adds a frame packet with ``rst_n`` 500 cycles after its last word
(``model/gen_cases.py``), while the partitions still read it. With the mutant, the run fails at
output word 10 (got 0xffeb00b4, expected 0xffe80032); without it, it passes, at ``SPC`` = 1 and
at ``FIE_SPC=2`` (``make bench``). Mutants 18 and 20 are still caught by the partition's own
bench alone: the full-chip bench never holds ``test_mode`` at 1 while the reset falls, and its
scenes give no butterfly input of exactly 0x8000.

8. Release 1.1
==============

The RTL of release 1.1 is that of release 1.0 (frozen as of ``f27f588``); only the layouts
changed. The mutant checks of its sign-off runs drew the same survivors, each for the reason
given above: W12 (partition, with its own bench) 28 of 30 and 18 of 20 in control logic; W13
(the release, the design's bench alone) 26 of 30, survivors 12, 18, 20 and 30, and 18 of 20;
T9 and T10 (top) 28 of 30, survivors 1 and 31, and 19 of 20.

9. Release 1.2 (P22)
====================

Release 1.2 changes the RTL in one place: the valid bits of the FFT's delay lines are a packed
vector (``runs/runs.rst``, section 16.1). The changed sources draw new mutants. W17 (partition,
with its own bench) caught 28 of 30 (86.7% by the design's bench alone) and 17 of 20 in control
logic; T16 (top) 28 of 30 and 19 of 20. The survivors:

===== ===== ============================================================================ ==========
Level No.   Mutant                                                                       Outcome
===== ===== ============================================================================ ==========
top   1     ``fie_frame_seq``: next_state[2] stuck at 0 in the peak capture              no effect
top   4     ``fie_async_fifo``: word 1 never reset                                       no effect
top   96    ``fie_acc_ctl`` (u_part0): ``dest_beat`` stuck at 1 in the odd-value clock   no effect
            gate's enable
part  12    ``fie_fft_serial``: ``c64_tag_pipe`` never reset                             no effect
part  30    ``fie_raw_stream``: ``stage_offset`` never reset                             no effect
part  91    ``fie_part_seq``: ``busy`` stuck at 1 in the INV_ROW select                  no effect
part  103   ``fie_fft_sdf_serial`` (distance-2 stage): ``second`` stuck at 0 in the      unreachable
            output valid
part  111   ``fie_raw_stream``: ``zero_a`` stuck at 0 in the read enable                 no effect
===== ===== ============================================================================ ==========

Top 4 is survivor c of section 1, and the others but 111 are those of section 6, for the
reasons given there. Partition 111 is new:

- In shift mode the mutant also reads the raw SRAM on issue cycles whose first word lies outside
  the frame or in another partition's rows, a word that is then replaced by zero
  (``stage_zero_a``). In those cycles ``fie_part`` holds the pixel write back
  (``raw_write = raw_write_request && !raw_read``), so no write goes to the read address and the
  wrapper's one-access assertion cannot fire; the held word waits in the packer's two-word
  buffer, which empties within two cycles. The mutant changes only the cycle of some raw writes,
  not their address, data or order. Evidence: the partition bench (``tests/unit/part/run.sh``,
  both tests at SPC = 2 and 1, Verilator with assertions) passes with the mutant as without it;
  a sweep bench outside the repository of 30,720 shift-step source runs (shift 0 to 3, ten row
  offsets, all 64 column offsets, pixels into the other raw half every cycle, every other cycle
  or at random, four start phases) gave the same raw writes and the same ``xout`` beats, each in
  the same cycle, with the design, with the mutant, and with reads on every issue and second
  cycle; no packer overflow and no assertion. The full-chip bench was not run on it.

These stay survivors for the mutant check, since its prover leaves them undecided.

10. Drift on weak textures
==========================

The drift error of the reference model against the texture's bandwidth, from
``python3 model/weak_texture.py`` (whitening floor 2, specification section 2.4, step 2) and,
for the column "Full, floor 0", ``python3 model/weak_texture.py --floor 0`` (W = 0 only for
P = 0, the rule before the floor). Each case is a reference reset, a clean scene band-limited to
the band in cycles a pixel (``fie_model.band_limited``: one cosine of equal amplitude and random
phase at every frequency, periodic on 64 x 64) and the scene moved circularly by (+3, -2) or
(-6, +5) pixels, with Gaussian pixel noise in LSB rms added to both frames, with the default
window (flat, all 0x7FFF) or the Hann window. Pixels span 2,000 to 60,000 ("Full"), 28,000 to
36,000 (8,000 p-p) or 31,000 to 33,000 (2,000 p-p). A figure is the largest error in pixels,
the larger of the two axes, over three scenes and both drifts; the script also prints the mean
and the count of cases off by more than 1/16 pixel.

===== ===== ====== ============= ============ ============ ============
Band  Noise Window Full, floor 0  Full         8,000 p-p    2,000 p-p
===== ===== ====== ============= ============ ============ ============
0.1   0     flat   6.0000        0.0000       0.0000       0.0625
0.1   0     Hann   6.0625        0.6250       0.6875       0.3750
0.1   100   flat   6.0000        6.0625       6.0000       6.0000
0.1   100   Hann   6.0000        1.0625       1.1875       1.6250
0.1   300   flat   6.0625        6.0625       6.0625       6.0000
0.1   300   Hann   6.1250        1.7500       1.7500       2.5000
0.2   0     flat   6.0000        0.0000       0.0000       0.0000
0.2   0     Hann   0.1250        0.1250       0.1250       0.1250
0.2   100   flat   6.0000        0.1250       0.1250       0.1875
0.2   100   Hann   0.1250        0.1250       0.1250       0.1875
0.2   300   flat   0.5625        0.5625       0.5625       0.5625
0.2   300   Hann   0.1875        0.1250       0.1250       0.1875
0.35  0     flat   0.0000        0.0000       0.0000       0.0000
0.35  0     Hann   0.0625        0.0625       0.0000       0.1250
0.35  100   flat   0.0625        0.0000       0.0000       0.0000
0.35  100   Hann   0.0625        0.0625       0.0000       0.1250
0.35  300   flat   0.0000        0.0000       0.0000       0.0625
0.35  300   Hann   0.0000        0.0625       0.0625       0.1250
===== ===== ====== ============= ============ ============ ============

With the floor, clean scenes with the flat window are exact in 1/16 pixel at every band and
contrast (0.0625 pixel at most); before it, every scene up to 0.2 cycles a pixel with the flat
window read about zero drift (error 6 pixels on the drift of (-6, +5)). What stays weak:

- Texture up to 0.1 cycles a pixel with pixel noise: with the flat window the drift still reads
  about zero at 100 and 300 LSB rms (up to 6.06 pixels), where the bins above the band, lifted
  over the floor by the noise, outnumber the 128 bins of texture by about 30 to 1.
- The Hann window with texture up to 0.1 cycles a pixel: 0.38 to 0.69 pixel clean, and up to
  1.62 pixels at 100 and 2.50 pixels at 300 LSB rms.
- Texture up to 0.2 cycles a pixel at 300 LSB rms with the flat window: up to 0.56 pixel.
- Texture up to 0.35 cycles a pixel: at most 0.125 pixel in every case.

11. Release 1.5
===============

Release 1.5 changes the top's RTL in three units (``fie_acq_in``, ``fie_frame_seq``,
``fie_whiten``) and regenerates every expected output, and its bench has two more runs
(``full_fifo``, ``band_limited``). In its release run, W22 (partition, design's bench) caught 26
of 30 (86.7%) and 17 of 20 in control logic, and T21 (top) 28 of 30 (93.3%) and 19 of 20; both
pass the bars. The survivors:

===== ===== ============================================================================ ==========
Level No.   Mutant                                                                       Outcome
===== ===== ============================================================================ ==========
top   1     ``fie_frame_seq``: next_state[2] stuck at 0 in the peak capture              no effect
top   31    ``fie_window`` (u_part3): ``signed_pipe`` never reset                        open
top   96    ``fie_acc_ctl`` (u_part0): ``dest_beat`` stuck at 1 in the odd-value clock   no effect
            gate's enable
part  12    ``fie_fft_serial``: ``c64_tag_pipe`` never reset                             no effect
part  18    ``fie_reset_sync`` (the FFT line's reset): ``rst_n`` inverted in the test    open
            mode select
part  20    ``fie_fft_bf``: bit 3 of the constant 16'h8000 inverted in a butterfly's     open
            compare
part  30    ``fie_raw_stream``: ``stage_offset`` never reset                             no effect
part  91    ``fie_part_seq``: ``busy`` stuck at 1 in the INV_ROW select                  no effect
part  103   ``fie_fft_sdf_serial`` (distance-2 stage): ``second`` stuck at 0 in the      unreachable
            output valid
part  111   ``fie_raw_stream``: ``zero_a`` stuck at 0 in the read enable                 no effect
===== ===== ============================================================================ ==========

Top 1 and 96 and partition 12, 30, 91, 103 and 111 are the survivors of section 9, for the
reasons given there. Top 31 and partition 18 and 20 survive for the first time; they are not
analysed, and no test yet kills them. They stay open, listed misses of the rule that a surviving
mutant gets a better test.

