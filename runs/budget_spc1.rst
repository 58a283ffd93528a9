.. ============================================================================
.. budget_spc1.rst : area budget of both levels at one sample a cycle
.. ============================================================================

==========================================
Area budget at SPC = 1
==========================================

1. Source
=========

Every unit figure below comes from run B1: ``make breakdown`` (SPC = 2) at commit ``1540a25``,
that is ``runs/breakdown_spc2.txt`` and the cell listing of the same run
(``build/breakdown/spc2/<level>/kept.units.txt``), which names each flop. The run keeps each
module instance; its partition logic is 524,987 um2, 3,451 um2 (0.66%) above the flat netlist,
and its top logic 709,227 um2, 294 um2 (0.04%) above. The budget takes the run's figures as
they are, so it errs high by about that much.

The current partition outline, 1,480 x 1,175.58 um, holds 599,490 um2 of cells at scan size in
957,943 um2 of free row area (62.6%), as the partition's floorplan step reports it for the
signed-off netlist (the outline of P3 and later in ``runs/runs.rst``). The die is 3,560.16 x 2,441.88 um (8.69 mm2).

2. Rules
========

The rules below turn each SPC = 2 unit into its SPC = 1 budget.

============== ==============================================================================
Rule           Effect
============== ==============================================================================
Scan size      Every flop counts at its scan twin's size: 14.515 um2 more than its netlist
               area (``sg13g2_dfrbpq_1`` 48.989 um2 to ``sg13g2_sdfrbpq_1`` 63.504 um2;
               ``sg13g2_dfrbpq_2`` 50.803 um2 to ``sg13g2_sdfrbpq_2`` 65.318 um2), as
               ``flow/common/scan.tcl`` pairs them.
lane           Gates and flops halve.
lane, control  Gates and data flops halve; control flops (valid, tag, count, state) stay.
as is          Gates and flops stay.
SPC = 1 size   The FFT delay memory takes 63 words of 32 bits (2,016 flops, case A) or,
               with the first stage fed from the SRAM twice, 31 words (992 flops, case B).
============== ==============================================================================

The units of each group of the partition are listed below.

========================================== ====================================================
Group                                      Units and flops
========================================== ====================================================
FFT delay memory                           ``line_lo``, ``line_hi`` of ``u_fft/u_sdf16``, ``u_sdf8``,
                                           ``u_sdf4``, ``u_sdf2`` (1,920 flops), ``first_lo``,
                                           ``first_hi`` of ``u_fft`` (64 flops, the distance-1
                                           word)
FFT W64 complex multipliers (2)            ``u_fft/u_cmul64_lo``, ``u_cmul64_hi`` with ``u_dot``
FFT W16 multiplier (2 lanes)               ``u_fft/u_mul16``
Window multipliers (4)                     ``u_window/g_lane[*].u_mul_re``, ``u_mul_im``
FFT butterflies (11)                       ``u_fft/u_bf0``, ``u_bf_last_*``, ``u_sdf*/u_bf_*``
FFT stage registers and selects            ``u_fft/u_sdf*`` less the delay memory: output
                                           registers and selects (lane), valid and tag
                                           flops (control)
FFT pipeline registers and control         ``u_fft`` itself: ``r1``, ``waiting``, ``result`` and
                                           ``w64`` registers and the twiddle adders (lane);
                                           counts, tags and valid pipes (control)
Partition ports and selects                ``fie_part`` itself: ``xin_q``, ``xout_data``,
                                           ``coef_q``, ``whiten_hold`` and the window, FFT and
                                           ``xout`` selects (lane); ``ctl``, ``pix`` and
                                           sequencing flops (control)
Window selects                             ``u_window`` itself
SRAM read registers (5)                    ``u_raw``, ``u_acc``, ``u_ref``, ``g_bank[*].u_work``
Clock gates and reset                      all ``fie_clkgate`` instances and ``u_reset``
========================================== ====================================================

The partition's own selects and the FFT's own gates are taken as lane logic: they are the
64-bit source selects and the two lanes' twiddle adders. The reorder buffer and the raw stream
serve the pairing of two samples a cycle, but stay as they are here.

3. Partition
============

3.1 Units
---------

The partition's groups at SPC = 2 (scan size) and their SPC = 1 budget are listed below,
largest first (run B1). Halved flop counts are rounded up; areas are not rounded.

========================================== =================== ===== ========== =========== ================
Group                                      Rule                SPC = 2          SPC = 1
------------------------------------------ ------------------- ---------------- ----------------------------
\                                          \                   Flops Area (um2) Flops       Area (um2)
========================================== =================== ===== ========== =========== ================
FFT delay memory                           SPC = 1 size        1,984    125,992 2,016 / 992 128,024 / 62,996
FFT W64 complex multipliers (2)            lane                  234     84,954         117           42,477
FFT W16 multiplier (2 lanes)               lane                  384     74,735         192           37,367
Window multipliers (4)                     lane                  202     52,874         101           26,437
FFT butterflies (11)                       lane                    0     48,120           0           24,060
Reorder buffer                             as is                 480     30,482         480           30,482
Raw stream                                 as is                 368     30,441         368           30,441
FFT stage registers and selects            lane, control         313     30,302         185           16,964
Partition ports and selects                lane, control         248     29,477         153           16,580
FFT pipeline registers and control         lane, control         355     28,293         211           16,277
SRAM read registers (5)                    as is                 256     21,637         256           21,637
Pixel packer                               as is                 208     13,592         208           13,592
Accumulator control                        as is                 142      9,056         142            9,056
Sequencer                                  as is                  84      7,559          84            7,559
Work address generator                     as is                  99      7,188          99            7,188
FFT twiddle ROMs (2)                       as is                   0      4,051           0            4,051
Window selects                             lane, control           4      3,039           4            1,646
Clock gates and reset                      as is                   1      1,027           1            1,027
Total, case A (63 words)                                       5,362    602,818       4,617          434,866
Total, case B (31 words)                                                              3,593          369,838
========================================== =================== ===== ========== =========== ================

The partition's logic at scan size falls from 602,818 um2 to 434,866 um2 in case A (-27.9%) and
to 369,838 um2 in case B (-38.6%).

3.2 Outline
-----------

The five SRAMs take 751,607 um2 (three of 784.48 x 191.34 um, two of 685.49 x 219.77 um). The
floorplan script places them in the two SRAM rows and the middle band, cuts the cell rows 4 um
around each, and leaves out the two 10 um gaps between the macros of a row. With the halos, the
row slivers they cut and the gaps they take 781,800 to 784,800 um2, as the middle SRAM falls on
the rows. The free row area at a height H is 1,480 H less that. This count, made row by row as
the script makes it, gives the current outline again: 1,175.58 um for 599,490 um2, with a free
area of 958,058 um2 against the 957,943 um2 measured (+0.01%).

The heights that hold each budget at 63%, grown by whole rows of 3.78 um as the script grows
them, are listed below.

============================== =========== ============== ============= ===================
Budget                         Cells (um2) Height (um)    Free (um2)    Against 970 um
============================== =========== ============== ============= ===================
SPC = 2, flat (now)            599,490     1,175.58       958,058       +205.6 um
SPC = 1, case A (63 words)     434,866     997.92         692,140       +28.0 um
SPC = 1, case B (31 words)     369,838     929.88         591,441       -40.1 um
============================== =========== ============== ============= ===================

At 971.46 um (257 rows, the first whole-row height from 970 um) the free area is 655,961 um2,
which holds 413,255 um2 of cells at 63%. Case A is 21,611 um2 over that; case B is 43,417 um2
under it.

3.3 Candidates for cuts
-----------------------

The largest groups of the SPC = 1 budget are listed below (case A, run B1).

========================================== =========== ======= ===================================
Group                                      Area (um2)  Flops   Note
========================================== =========== ======= ===================================
FFT delay memory, case A                   128,024     2,016   case B takes 65,028 um2 off
FFT W64 complex multipliers (1 left)       42,477      117     three-product form, three stages
FFT W16 multiplier (1 lane left)           37,367      192     constant products, two stages
Reorder buffer                             30,482      480     32 entries of 15 bits
Raw stream                                 30,441      368     256 stored bits and a 64-bit hold
Window multipliers (2 left)                26,437      101     Booth, two stages
FFT butterflies (half of 11)               24,060      0       rounding and saturation
SRAM read registers (5)                    21,637      256     64 bits at each macro edge
FFT stage registers and selects            16,964      185
Partition ports and selects                16,580      153
FFT pipeline registers and control         16,277      211
Pixel packer                               13,592      208
========================================== =========== ======= ===================================

4. Top
======

4.1 Units
---------

At SPC = 1 the top's whitening lanes and shift lanes halve, and so does the crossbar's width;
every other unit stays. The groups are listed below (run B1, scan size, largest first).

============================== ===== ===== ========== ===== ==========
Group                          Rule  SPC = 2          SPC = 1
------------------------------ ----- ---------------- ----------------
\                              \     Flops Area (um2) Flops Area (um2)
============================== ===== ===== ========== ===== ==========
Whitening lanes (2)            lane  1,460    254,550   730    127,275
Configuration and window table as is 1,965    146,380 1,965    146,380
Shift lanes (2)                lane    828    116,030   414     58,015
Output FIFO                    as is 1,072     93,370 1,072     93,370
Fits (2)                       as is   316     36,483   316     36,483
Crossbar                       lane    313     32,951   157     16,476
Frame sequencer                as is   329     31,127   329     31,127
Peak tracker                   as is   259     24,939   259     24,939
Result formatter               as is   183     23,494   183     23,494
Input FIFO                     as is   347     22,036   347     22,036
Window stream                  as is    38     15,570    38     15,570
Packet decoder                 as is    95      7,787    95      7,787
Top level (FIFO gates)         as is     0      5,504     0      5,504
Acquisition input              as is    23      1,811    23      1,811
Clock gates and resets         as is     7      1,129     7      1,129
Engine selects                 as is     0      1,085     0      1,085
Total                                7,235    814,244 5,935    612,479
============================== ===== ===== ========== ===== ==========

The whitening lanes include their CORDIC stages. The top level's own gates are mostly the input
FIFO's read select, which this run leaves flat. The top's logic at scan size falls from
814,244 um2 to 612,479 um2 (-24.8%).

4.2 Die
-------

The top's floorplan script sets the die to (2 x 1,480 + c) x (2 H + 90.72) um, with H the
partition's height and c the centre column. The column is at least 600 um (the 300 um keep-out
and a north column of at least 300 um), and wider where the top's cells, grown by 20% and at
70% fill, need it. The die for each partition height is listed below, with the SPC = 1 top.

======================= =============== ================ ===========================
Partition height (um)   Column (um)     Die (um)         Die area (mm2)
======================= =============== ================ ===========================
997.92 (case A)         600.16          3,560.16 x       7.43
                                        2,086.56
971.46                  600.16          3,560.16 x       7.24
                                        2,033.64
971.46                  481.60          3,441.60 x       7.00 (6.999)
                                        2,033.64
929.88 (case B)         600.16          3,560.16 x       6.94
                                        1,950.48
======================= =============== ================ ===========================

At a 600 um column, a die of 7 mm2 needs a partition of at most 937.44 um (248 rows). At
971.46 um the die meets 7 mm2 only with a column of at most 482.1 um; the top's cells fill such
a column at 613,613 um2, and the SPC = 1 top (612,479 um2) fits it by 1,134 um2 (0.2%). The
north column rule would then have to give way: the keep-out leaves it 182 um, and a north column
of 238 um overflowed at its south end (``flow/fie_top/floorplan.tcl``).

4.3 Candidates for cuts
-----------------------

The largest groups of the SPC = 1 top are listed below (run B1).

============================== =========== ======= ===========================================
Group                          Area (um2)  Flops   Note
============================== =========== ======= ===========================================
Configuration and window table 146,380     1,965   pending and active tables, 2 x 64 x 15
                                                   flops; two read ports, where ``win_coef``
                                                   carries one coefficient at SPC = 1
Whitening lane (1 left)        127,275     730     CORDIC of 14 iterations, 34-bit products
Output FIFO                    93,370      1,072   32 words of 33 bits
Shift lane (1 left)            58,015      414     bilinear weights
Fits (2)                       36,483      316
Frame sequencer                31,127      329
Peak tracker                   24,939      259
Result formatter               23,494      183
Input FIFO                     22,036      347     16 words of 18 bits
============================== =========== ======= ===========================================
