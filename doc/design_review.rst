.. ============================================================================
.. design_review.rst : findings of the plan's review and their coverage
.. ============================================================================

==========================================
stallion-fie design review
==========================================

The plan was reviewed before design work by passes that had only the requirements and the plan,
and that worked concrete cases through it. A second reading of the plan against the requirements
added R13 to R16, a review of the design at SPC = 1 added R17 to R22, and a review of the
floorplan of release 1.1 added R23 to R26. R27 and R28 are layout faults that the project's
own measures found on releases 1.2 and 1.3, and R29 to R31 faults of release 1.4's RTL that
cases run against it found. Each finding below gives its failing case, its
severity, the fix, and the test or run that covers it. A finding whose covering run belongs to
a later stage stays open, and the table says so.

1. Findings
===========

The findings are listed below. The bench runs are the ``+test=`` runs of ``tb/fie_top_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A corner turn with partner (p + k) mod 4 leaves slots holding rows [0,3,2,1] and
       [2,1,0,3] after CT1, so CT2 sends half of the blocks to the wrong partition and every
       peak is wrong.
     - Partner p XOR k in phase k. One turn gives slot j partition j's rows everywhere, and
       two turns restore the layout, so CT1 to CT3 are one operation.
     - Bench ``workload``: every drift record against the model. Partition unit test of the
       corner-turn addressing.
   * - R2
     - high
     - A reference reset clears only the accumulator, so the first frame of a new scene is
       measured against the old reference and added at that drift.
     - Reference-valid flag, cleared by ``rst_n`` and the reference-reset packet, set by
       REF-COL. While it is clear, W = 0 and the shift step overwrites the accumulator.
     - Bench ``ref_reset`` and ``core_reset``, records with the flag against the model.
   * - R3
     - medium
     - One mode select drives both Booth operands, so an unsigned window entry 0xFFFF reads
       as -1 in signed passes.
     - Window entries Q1.15 in 0 .. 0x7FFF, larger entries taken as 0x7FFF.
     - Booth multiplier unit test at the range ends in both modes. Bench ``window_max``.
   * - R4
     - medium
     - Pipeline fills of 513 to 571 cycles against 512 make a frame 8,213 to 8,251 cycles.
     - The second pair of a paired step starts when the first pair's last sample enters the
       top's lanes, steps start on fixed counts, and a flush ends each pass.
     - Bench ``throughput``, figure ``frame_cycles``, held to 16,384 by the locked goal at SPC = 1 (8,192 at SPC = 2).
   * - R5
     - high
     - A configuration packet overtakes a stored frame when processing lags arrival, so it
       applies to the wrong frame.
     - The packet's header waits, undecoded, at the head of the 16-word input FIFO until
       every frame before it has started its row pass (FWD-ROW), so ``acq_tready`` falls once
       that FIFO is full. A packet applies to the frames after it.
     - Bench ``config``: frames, configuration packets of every type and a readout back to
       back, against the model.
   * - R6
     - high
     - One domain's reset alone leaves the FIFO pointers inconsistent (stale words decoded),
       or lets ``acq_tready`` accept words during a reset.
     - Both FIFO pointers, and the input register in front of the write side, are reset
       only by ``rst_n`` (in each domain), and ``acq_tready`` is 0 from the assertion of
       either reset until both have released. See also R13.
     - Bench ``acq_reset`` and ``core_reset``: each reset alone in mid-packet and mid-frame,
       a transfer in the first cycle after release. Top-control unit test.
   * - R7
     - high
     - Registered ``scan_en``, ``test_mode`` and ``rst_n`` copies on the chains corrupt the
       shift.
     - ``scan_en`` and ``test_mode`` unregistered and off the chains. In test mode every
       reset wrapper passes the ``rst_n`` pin.
     - ``make scan-flush-part`` and ``make scan-flush-top`` (in CI): a random pattern shifted
       through every chain of each level's routed netlist, 2 chains of 2,018 flops in the
       partition and 10 chains at the top (8 through the partitions, 2,671 flops each), all
       pass on the layouts of P19 (``runs/scan_flush_part.txt``, ``runs/scan_flush_top.txt``).
       A chain with a broken scan enable or a cut scan input fails (``make
       scan-flush-faults``).
   * - R8
     - medium
     - A 32-bit accumulator and a 16-bit slice wrap on bright frames with a large weight.
     - Saturation of both, and a sticky saturation bit in every record.
     - Bench ``saturation``, against the model.
   * - R9
     - high
     - A 120 um north column is loaded to 112% of its tracks.
     - Column widened to 160 um, shared buses run once, no extra register on the crossbar
       routes there.
     - Release 1.0: ``make column-load``, nets of the routed top across five cuts of the north
       column against its usable tracks on Metal2, Metal4 and TopMetal1; the worst cut, 60 um
       above the band, carried 810 nets on 1,150 tracks (70.4%), and a run with a limit of 20%
       failed. Release 1.1 has no north column; the band load measure takes its place (R24).
   * - R10
     - high
     - The partition's cells with the window table need 75% starting utilization, not 63%.
     - Window table moved to the top and streamed on ``win_coef``. The outline follows the
       first synthesis at 63%.
     - The floorplan check (``make check-floorplan``, in CI): starting utilization of the
       partition on its floorplan, 63% within 2 points. ``make check-final`` (in CI): the
       routed partition's utilization with its tree, repair buffers and diodes, 69.9% against
       at most 70% on the layout of P19 (``runs/check_final.txt``).
   * - R11
     - high
     - Line buffers in the top overfill the centre-south column (116%).
     - No line buffers: each lane reads both source rows from the raw SRAMs. Each top region
       at most 70% cell area.
     - The floorplan check (``make check-floorplan``, in CI): cell area of each top region
       and fence after placement, at most 70%. ``make check-final`` (in CI): the same on the
       routed top of P19, 66.5% to 69.0% in the regions and 63.1% and 67.3% in the fences
       (``runs/check_final.txt``).
   * - R12
     - medium
     - Skew added at the SRAM read registers pushes the insertion delay to 5.1 ns, and the
       read-path budget left out setup.
     - SRAM clock pins are tapped earlier in the tree, no sink is pushed later, and the
       read-path budget includes setup.
     - ``make insertion-delay``: from the top's ``clk`` pin to every flop and SRAM clock pin,
       flat, slow corner, sign-off parasitics. On the layouts of P19 the latest sink is at
       3.688 ns (the reference SRAM's read register in ``u_part0``) against 5.1 ns; in each
       partition the SRAMs' latest clock pin is at 3.301 to 3.309 ns, before the flops' mean
       of 3.518 to 3.526 ns (``runs/insertion_delay.csv``). A run with a limit of 3.0 ns
       fails. The read paths meet setup in the sign-off runs (W12, T9).
   * - R13
     - high
     - ``acq_rst_n`` alone, shortly before a ``clk`` edge, clears the FIFO read side and the
       decoder asynchronously while the sequencer and the configuration registers keep
       running. They can capture a half-updated state, for example miss a frame's
       completion, so that a raw half is never freed and the input stalls until ``rst_n``.
     - ``acq_rst_n`` reaches no core-domain flop, and clears only ``acq_tready``
       asynchronously. The in-packet flag and the marker bit take it through ``fie_sync2``,
       at clock edges, after the input register has written every word taken before it.
       The FIFO pointers are kept, and the first word taken after the release carries the
       marker bit. The decoder drops the packet that it was in and takes the marked word
       as a header.
     - Bench ``acq_reset``. Top-control unit test of the marker, and of ``acq_rst_n`` from
       1 ps to three cycles after the edge that takes a frame's or a readout's last word.
       The crossing check of the sign-off (the reset reaches only its synchronizers) on the
       netlist.
   * - R14
     - high
     - With the window table held once, a window packet accepted while frame n runs changes
       the coefficients in the middle of frame n, and a truncated window packet can't be
       dropped, since its entries are already in the table.
     - A pending table receives the packet and becomes active when the next frame starts,
       and only if the packet's length was right. The active table never changes during a
       frame.
     - Bench ``config`` (frame, window packet, frame) and ``malformed`` (short window
       packet), against the model.
   * - R15
     - high
     - After ``rst_n`` alone in mid-packet the front end still holds the rest of the packet,
       and the decoder takes its next word as a header, which can be a valid readout or
       reference-reset packet.
     - An in-packet flag in the acquisition domain, cleared only by ``acq_rst_n`` (through
       ``fie_sync2``) and updated by accepted beats. After ``rst_n`` alone with the flag set,
       the beats through the next ``tlast`` are discarded. A word at the edge that meets the
       assertion of ``rst_n`` can count as transferred on one side of the port only
       (interface 4.4).
     - Bench ``core_reset`` (rest of a frame after ``rst_n`` in mid-packet). Top-control
       unit test, also with ``rst_n`` 1 ps before, at, and 1 ps and 2 ns after the edge
       of a frame's last word.
   * - R16
     - medium
     - The north column carries only routes, so it is a plain channel of 160 um against the
       limit of 40 um, while the top's logic overfills the centre-south column.
     - The peak tracker, the fit and the pipeline registers of the routes to ``u_part2`` and
       ``u_part3`` are placed in the north column, so it is a logic region held to 70%.
     - The floorplan check (``make check-floorplan``, in CI): fill of each region and every
       channel between partitions, cut into 100 um pieces, none plain where it is wider than
       40 um. Release 1.1 has no north column: the peak tracker is placed in the band and the
       south column, and the check holds both.
   * - R17
     - high
     - At SPC = 1 one top lane serving one partition at a time at full rate needs more than a
       32-bit ``xout``. A whitening sample carries F and R (64 bits), and a shift destination
       sends an accumulator word beside two source pixels. Each paired step would then take
       8,192 cycles, and a frame about 24,090 against 16,384.
     - The paired steps stay paired at SPC = 1. Each partition of a pair runs at half rate,
       with its two words on alternate cycles, and the one lane alternates between the pair.
     - Bench ``throughput``: figure ``frame_cycles`` 16,119 against 16,384 on the full-chip
       bench at SPC = 1. Bench ``ref_reset``, whose drifts of -24 and +20 rows put a
       destination's source rows in two partitions, against the model.
   * - R18
     - medium
     - The partition at its planned 1,480 x 980 um needs its cells to shrink by 30% at
       SPC = 1. The FFT delay memory and the SRAM read registers do not shrink, so the
       partition would take an estimated 1.46 to 1.53 mm2.
     - A budget unit by unit from the SPC = 2 netlist, and cuts made at their causes.
     - ``runs/breakdown_spc2.txt`` and ``runs/budget_spc1.rst``. The partition's outline at
       SPC = 1 was 1,480 x 963.90 um in release 1.0 and is 1,558.08 x 929.88 um in release 1.1
       (specification 4.4).
   * - R19
     - high
     - The first plan's column and band widths were outgrown. The die needs about 3,443 um of
       width, which makes it 7.06 to 7.41 mm2.
     - The column widths come from the congestion map at SPC = 1 first, and then the
       partition's height.
     - Release 1.0: the global-route trials of the north column, band and abstract
       (stallion-fie runs, section 10: 183 um to 260 um, one of them at 6.995 mm2), and the die
       goal of the top's sign-off T4, missed (7.12 mm2). Release 1.1 (R23, R24): the floorplan
       check's die area and aspect, 6.999 mm2 at 1.667:1, and the die goal at the top's
       sign-off, met in T9 (6,998,892 um2).
   * - R20
     - medium
     - The requirements' own figure for SPC = 1 is about 78,000 cells. The estimate is as far
       over it as SPC = 2 is over 124,000, so the size alone did not justify giving up the
       rate.
     - SPC = 1 is stated as a trade of rate for area, judged against the die limit, and the
       cell count is budgeted unit by unit.
     - The specification (sections 1, 3.3, 5.2 and 9), the interface (section 1.3) and the
       README's status and targets table state the throughput and the die against its limit,
       each with its run (T4 bench, F2).
   * - R21
     - medium
     - The top reads each partition's ``sts_busy`` only in an assertion, so the port and its
       register serve no function.
     - The frame sequencer sets a sticky schedule fault when it starts a step in a partition
       whose ``sts_busy`` is still 1, and every drift record reports it in word 0 bit 2
       (interface 3.1). In correct operation it never sets.
     - Engine unit test (``tests/unit/engine``, both settings): a behavioural partition that
       stays busy 40 cycles too long sets the bit in the next record, it stays set, and
       ``rst_n`` clears it; the bench's ten runs expect 0 throughout.
   * - R22
     - medium
     - ``test_mode`` reaches each partition's reset through two paths, and the acquisition
       side's two reset synchronizers can release in the same cycle.
     - Specification 7.3 shows that no release leaves two registers of one function a cycle
       apart while a transfer could change them. ``test_mode`` may change only while
       ``rst_n`` is asserted (interface 4.4).
     - Bench ``acq_reset``: both resets pulsed together and released at one instant in a
       frame, with the next word on the bus. Bench ``core_reset``: ``rst_n`` released with a
       word waiting.
   * - R23
     - high
     - A port window at the partition's inner corner on its north edge lies over an SRAM in
       release 1.0's arrangement: the north row's two SRAMs fill the 1,480 um width and block
       Metal1 to Metal4, and their straps take Metal5, so no route from the band reaches the
       pins.
     - A corridor of cell rows east of both SRAM rows, the partition's full height and
       78.08 um wide, with the window on the north edge over it (specification 4.4).
     - The partition's floorplan check (``make check-floorplan``, in CI): all 136 ports on the
       north edge within 1,484 to 1,556 um. The partition routed with no place over and no
       router violation (P19), and W12 passes. The top's floorplan check of the die's area and
       aspect, and the die goal at the top's sign-off, met in T9.
   * - R24
     - medium
     - The middle band is both the top's main logic region and the channel of every partition
       net. A height taken before the routes are known leaves them over capacity at the
       windows, and the die is fixed by then.
     - The band's height is taken from placed global-route trials (180 um ran over, 187.2 um
       ran one to three over from one small change to the next): the die is as tall as the
       limit of 7 mm2 allows in whole cell rows, and the band takes what is left between the
       pairs, 189.00 um (the floorplan stops below 185 um). Cell-free approaches in front of
       the windows and cell-free rows of the band beside the south column let the routes
       reach the windows' ends from the rows above.
     - The global route of P19 with no place over at placement densities of 0.64 to 0.66, and
       no router violation. ``make band-load`` (in CI): routed nets across 15 cuts of the band
       against its usable horizontal tracks; on P19 the worst cut, at the west end of
       ``u_part1``'s window, carries 557 nets on 1,145.0 tracks (48.6%,
       ``runs/band_load.txt``), and the run with a limit of 20% must fail. The die goal at the
       top's sign-off, met in T9.
   * - R25
     - medium
     - Under MX and R180 the inner edges of ``u_part2`` and ``u_part3`` abut with no channel,
       and the partition's flow kept no clearance from that edge, so the cells or wires of one
       partition could come within a spacing rule of the other's.
     - Cells keep three sites and wires 0.5 um (Metal1 to Metal5) from the inner edge, and a
       DRC run checks the abutted pair.
     - ``make seam-drc`` (``tests/floorplan/abutted_pair.py``, ``runs/seam_drc.txt``), run
       first on the first partition layout of release 1.1 (commit ``56e4a7f``, 1,558.08 x
       926.10 um) and again on the final one (1,558.08 x 929.88 um): the kit's main rules
       find no marker within 5 um of the seam of the abutted pair, and the pair 0.1 um
       apart fails with 247 markers at the seam. The top's sign-off DRC in T9 and T10 covers
       the seam of the final layouts and passes.
   * - R26
     - low
     - The abstract declared no symmetry, while the top places it in MY, MX and R180 as well
       as R0.
     - The abstract declares ``SYMMETRY X Y``.
     - The top's floorplan check of each instance's orientation (``u_part0`` R0, ``u_part1``
       MY, ``u_part2`` MX, ``u_part3`` R180), passed on the routed top of P19, and LVS at
       the top's sign-off, passed in T9.

   * - R27
     - high
     - Release 1.2: a reset, clock or scan-enable net held still while its neighbours switch
       takes a glitch through its coupling. The measure of specification section 10 put 24
       partition nets and 19 top nets over 0.40 of the supply (worst 0.700, a reset tree net
       of the partition), any of which could clear registers in mid-frame, make an extra clock
       edge or load scan data; the router warned of reset nets that neighbours could flip.
     - Release 1.3's ECO (stage ``xtalk``): tie nets split, reset and scan-enable trees
       strengthened and split, clock nets spaced and the two longest given repeaters.
     - ``make glitch`` (worst 0.374 partition, 0.335 top) and ``make tool-noise`` on the ECO's
       layouts, both failing on release 1.2's (``runs/runs.rst``, section 17).
   * - R28
     - high
     - Release 1.3: timing sign-off grounds each coupling at its value, so a neighbour that
       switches against a net, or with it, changes its delay unseen. Counted by the method of
       specification section 11, the refined check misses setup by 3.655 ns and hold by
       0.782 ns flat at the slow corner (``runs/runs.rst``, section 18).
     - Open: the data nets' part needs lower loads or stronger drivers on most nets, a rule of
       the base flow and a rebuild of both levels; the clock nets' part alone leaves hold at
       -0.188 ns flat.
     - ``make si-timing`` (``make si-timing-eco`` on the released layouts), a listed miss;
       ``make si-timing-planted`` fails on a planted path, as it must.
   * - R29
     - high
     - Release 1.4: ``acq_rst_n`` cleared the input register asynchronously, so a word taken at
       the ``acq_clk`` edge before the assertion was never written into the input FIFO: a
       frame whose last pixel it was gave no record and no error, a readout no readout. The
       same clear moved the FIFO's write enable at any time in the cycle, against pointers
       and word clock gates that only ``rst_n`` resets.
     - The input register is reset by ``rst_n`` alone. ``acq_rst_n`` reaches the in-packet
       flag and the marker bit through ``fie_sync2``, at clock edges. ``acq_tready`` is the
       one register that a reset clears asynchronously and that feeds registers outside it;
       the outcome at its edge is in interface section 4.4 (R6, R13, R15).
     - Top-control unit test: ``acq_rst_n`` from 1 ps to three cycles after the edge that
       takes a frame's or a readout's last word, at SPC = 1 and 2 (16 checks fail on release
       1.4's RTL). Sign-off's crossing check on the netlist.
   * - R30
     - high
     - Release 1.4: a readout started without looking at the output FIFO's room, so with the
       FIFO full (the consumer stalled, or slow, through two readouts; or records waiting
       while ``res_tready`` is 0) its header and values overwrote words that were waiting.
     - A readout starts only when the FIFO has a free entry for its header; a frame start
       waits for three and each burst of values for its own room (specification, section
       3.3).
     - Bench ``full_fifo`` (``res_tready`` 0 from reset, eleven records, then a readout) and
       the unit test ``outroom`` (a stall of 200 cycles with 33 words left, consumers ready
       one cycle in 3 and in 33), at SPC = 1 and 2; both fail on release 1.4's RTL.
   * - R31
     - medium
     - Release 1.4: whitening gave unit weight to bins that hold only the transforms' rounding
       residue: in a clean scene band-limited to 0.2 cycles a pixel, with the default window,
       about 1,340 such bins against 508 of texture, so the scene read zero drift, in the
       model as in the RTL.
     - W = 0 where max(abs(Pr), abs(Pi)) <= 2, the cross-power of two bins of residue
       (specification, section 2.4, step 2), in the model and the RTL; every expected output
       regenerated from the model.
     - Bench ``band_limited`` (a clean scene to 0.2 cycles a pixel moved by (3, -2) pixels:
       dy 48, dx -32); the model's self-test; the arithmetic unit vectors of the floor's edge;
       the weak-texture measure (``runs/mutants.rst``, section 10).

2. Changes to the RTL after the freeze
======================================

The RTL was frozen for release 1.1 (commit f27f588). One change was made after it for release
1.2 (C1) and three for release 1.5 (C2 to C4, the fixes of R29 to R31). Each was reviewed by a
pass that had no part in it, with the diff, the modules and the reason alone; the review of C2 to
C4 worked the cases of R29 to R31 through the code and ran its own benches, at the RTL level
only (no timing or gate-level simulation).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The valid bits of the FFT's delay lines were an unpacked array reset in a loop. Yosys's
       ``read_slang``, which sign-off uses to read the RTL, puts element 0 of such an array
       at its most significant bit, and synthesis names element i as bit [i], so sign-off's
       register check compared each bit of the three longest lines with the bit at the other
       end (59 registers, runs W15 and W16).
     - ``line_valid`` is a packed vector in ``fie_fft_sdf`` and ``fie_fft_sdf_serial``, reset
       by one assignment; the shift and the read of the last bit are unchanged. The review
       found the function the same at every depth in use (16, 8, 4, 2 and 32, 16, 8, 4, 2)
       and asked for the source comment to name the reader; it was reworded so. It listed the
       other unpacked arrays with a reset (the tag pipes, depth 3, and ``uv_q`` of the top's
       whitening, depth 4), which the register check passes.
     - The synthesised partition proved equal to the RTL before the change, and the routed
       netlists to the RTL after it (``runs/runs.rst``, section 16.1); the review's random
       simulation of old against new, 100,000 cycles at each depth, no mismatch; the
       register check of W17 and T16.
   * - C2
     - high
     - R29: the input register's reset by ``acq_rst_n``, in ``fie_acq_in``.
     - The input register reset by ``rst_n`` alone; ``acq_rst_n`` through ``fie_sync2`` to
       the in-packet flag (no reset of its own; a transfer has priority) and the marker bit
       (reset by ``rst_n``). The review found no fault: a word taken before the assertion is
       written, the marker goes with the first word after the release and no other, and
       ``acq_tready`` is the only register that a reset clears asynchronously and that feeds
       registers outside it. It listed two conditions: the in-packet flag is defined after
       power-up only once ``acq_rst_n`` has been asserted (as before the change), and a pulse
       of ``acq_rst_n`` of about 100 ps, which the interface does not forbid, can leave the
       synchronizer's first flop settling to 1 at the only edge where it would be seen, so
       that the first packet after it is discarded (emulated by forcing that flop).
     - Top-control unit test (R29); its bench, with a 3 ns pulse between edges; the four-state
       reset check (416 checks); sign-off's crossing check.
   * - C3
     - high
     - R30: the readout start without room, in ``fie_frame_seq``.
     - ``start_readout`` requires a free entry (``out_room`` not 0). The review found no
       word that can enter the FIFO without room: ``out_room`` is exact once the sequencer
       is settled, a frame's record words are counted some 2,000 cycles before its end, and
       bursts wait for 16 entries beyond those in flight.
     - Bench ``full_fifo``, unit test ``outroom``; the review's bench (68 checks at SPC = 1
       and 2, with a monitor of writes into a full FIFO; it trips on release 1.4's RTL).
   * - C4
     - medium
     - R31: the whitening floor, in ``fie_whiten``.
     - The compare on the registered, normalized pair (``start_x``, ``start_y``) feeds the
       first CORDIC stage's kill input; no latency changes. The review found it equal to
       max(abs(Pr), abs(Pi)) <= 2 on P for every reachable P (a part of -2^32, which would
       wrap, cannot occur) and bit-exact with the model on 65,000 vectors.
     - Bench ``band_limited``; the arithmetic unit test's 30,158 whitening vectors.

The RTL is frozen again as of the commit that makes the last of these changes, for release 1.5
(C2 to C4).
