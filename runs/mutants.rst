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
