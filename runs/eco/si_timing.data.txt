# si_timing.data.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of data nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; data nets coupled; 23748 nets, 22587 coupled, 0 without wire, 0 planted; wire capacitance 254.50 pF, early 72.73, late 474.32; largest coupled share 1.001 (_04067_)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; data nets coupled; 23748 nets, 22587 coupled, 0 without wire, 0 planted; wire capacitance 199.97 pF, early 57.14, late 372.68; largest coupled share 1.001 (_04067_)
si_spef: bound fie_top slow_1p08V_125C: bounding case; data nets coupled; 40834 nets, 39412 coupled, 0 without wire, 0 planted; wire capacitance 385.57 pF, early 110.41, late 718.85; largest coupled share 1.001 (_16383_)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; data nets coupled; 40834 nets, 39412 coupled, 0 without wire, 0 planted; wire capacitance 302.95 pF, early 86.75, late 564.81; largest coupled share 1.001 (_16383_)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23815 nets in build/si/data/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -3.043 hold -0.234, under 0.00 ns: 268 setup and 36 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 40836 nets in build/si/data/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -2.334 hold 0.139, under 0.00 ns: 533 setup and 0 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 1726, hold 144, in build/si/data/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -3.043 ns, u_part0/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part0) to u_part0/xout_data[22]$_DFFE_PP0P_/D (u_part0)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.234 ns, u_part3/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part3) to u_part3/u_ref.u_macro/A_BM[63] (u_part3)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 10 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23815 nets in build/si/data/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.378 hold -0.106, under 0.00 ns: 0 setup and 63 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 40836 nets in build/si/data/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.669 hold 0.048, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 213, in build/si/data/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   2.175 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23815 nets in build/si/data/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 10.149 hold -0.234, under 0.00 ns: 0 setup and 36 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 40836 nets in build/si/data/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.698 hold -0.150, under 0.00 ns: 4 setup and 86 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 230, in build/si/data/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   4.250 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.234 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 9 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23815 nets in build/si/data/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 17.413 hold -0.106, under 0.00 ns: 0 setup and 63 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 40836 nets in build/si/data/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.956 hold -0.057, under 0.00 ns: 0 setup and 89 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 299, in build/si/data/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.555 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.956 of the coupling kept; data nets coupled; 23748 nets, 22587 coupled, 0 without wire, 0 planted; wire capacitance 254.50 pF, early 78.74, late 468.31; largest coupled share 1.001 (net1651)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.960 of the coupling kept; data nets coupled; 23748 nets, 22587 coupled, 0 without wire, 0 planted; wire capacitance 199.97 pF, early 61.43, late 368.40; largest coupled share 1.001 (_12920_)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.980 of the coupling kept; data nets coupled; 40834 nets, 39412 coupled, 0 without wire, 0 planted; wire capacitance 385.57 pF, early 113.92, late 715.33; largest coupled share 1.004 (_08703_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.981 of the coupling kept; data nets coupled; 40834 nets, 39412 coupled, 0 without wire, 0 planted; wire capacitance 302.95 pF, early 89.47, late 562.08; largest coupled share 1.004 (_08703_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23815 nets in build/si/data/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup -3.039 hold -0.234, under 0.00 ns: 266 setup and 36 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 40836 nets in build/si/data/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -2.333 hold 0.139, under 0.00 ns: 530 setup and 0 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 1711, hold 144, in build/si/data/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -3.039 ns, u_part0/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part0) to u_part0/xout_data[22]$_DFFE_PP0P_/D (u_part0)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.234 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 10 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23815 nets in build/si/data/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.378 hold -0.106, under 0.00 ns: 0 setup and 62 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 40836 nets in build/si/data/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.669 hold 0.048, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 213, in build/si/data/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   2.175 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23815 nets in build/si/data/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 10.162 hold -0.234, under 0.00 ns: 0 setup and 36 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 40836 nets in build/si/data/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -0.696 hold -0.148, under 0.00 ns: 4 setup and 86 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 230, in build/si/data/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   4.252 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.234 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 9 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23815 nets in build/si/data/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 17.417 hold -0.106, under 0.00 ns: 0 setup and 62 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 40836 nets in build/si/data/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.956 hold -0.056, under 0.00 ns: 0 setup and 89 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 299, in build/si/data/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.556 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus       176   -2.697       0        -
# bound    partition     1056   -3.043       0        -
# bound    top            494   -2.334       0        -
# bound    scan             0        -       0        -
# bound    hold           374   -0.234     512   -0.106
# refined  band bus       172   -2.694       0        -
# refined  partition     1048   -3.039       0        -
# refined  top            491   -2.333       0        -
# refined  scan             0        -       0        -
# refined  hold           374   -0.234     512   -0.106
