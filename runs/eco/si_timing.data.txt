# si_timing.data.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of data nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; data nets coupled; 23742 nets, 22581 coupled, 0 without wire, 0 planted; wire capacitance 254.10 pF, early 72.52, late 473.76; largest coupled share 1.001 (_04067_)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; data nets coupled; 23742 nets, 22581 coupled, 0 without wire, 0 planted; wire capacitance 199.65 pF, early 56.98, late 372.24; largest coupled share 1.001 (_04067_)
si_spef: bound fie_top slow_1p08V_125C: bounding case; data nets coupled; 40856 nets, 39434 coupled, 0 without wire, 0 planted; wire capacitance 385.99 pF, early 110.30, late 719.69; largest coupled share 1.001 (_10380_)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; data nets coupled; 40856 nets, 39434 coupled, 0 without wire, 0 planted; wire capacitance 303.28 pF, early 86.67, late 565.47; largest coupled share 1.001 (_10380_)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23809 nets in build/si/data/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -2.929 hold -0.229, under 0.00 ns: 270 setup and 36 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 40858 nets in build/si/data/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -2.363 hold 0.138, under 0.00 ns: 538 setup and 0 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 1770, hold 144, in build/si/data/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -2.929 ns, u_part2/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part2) to u_part2/xout_data[22]$_DFFE_PP0P_/D (u_part2)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.229 ns, u_part2/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part2) to u_part2/u_ref.u_macro/A_BM[63] (u_part2)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 10 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23809 nets in build/si/data/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.389 hold -0.105, under 0.00 ns: 0 setup and 63 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 40858 nets in build/si/data/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.667 hold 0.050, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 225, in build/si/data/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   2.194 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.105 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23809 nets in build/si/data/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 10.233 hold -0.229, under 0.00 ns: 0 setup and 36 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 40858 nets in build/si/data/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.726 hold -0.142, under 0.00 ns: 4 setup and 86 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 230, in build/si/data/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   4.248 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.229 ns, u_part2/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part2) to u_part2/u_ref.u_macro/A_BM[63] (u_part2)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 9 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23809 nets in build/si/data/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 17.458 hold -0.105, under 0.00 ns: 0 setup and 63 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 40858 nets in build/si/data/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.956 hold -0.055, under 0.00 ns: 0 setup and 88 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 311, in build/si/data/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.555 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.105 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.955 of the coupling kept; data nets coupled; 23742 nets, 22581 coupled, 0 without wire, 0 planted; wire capacitance 254.10 pF, early 78.59, late 467.70; largest coupled share 1.003 (net2292)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.959 of the coupling kept; data nets coupled; 23742 nets, 22581 coupled, 0 without wire, 0 planted; wire capacitance 199.65 pF, early 61.34, late 367.89; largest coupled share 1.003 (net2292)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.980 of the coupling kept; data nets coupled; 40856 nets, 39434 coupled, 0 without wire, 0 planted; wire capacitance 385.99 pF, early 113.83, late 716.15; largest coupled share 1.004 (_08703_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.981 of the coupling kept; data nets coupled; 40856 nets, 39434 coupled, 0 without wire, 0 planted; wire capacitance 303.28 pF, early 89.44, late 562.70; largest coupled share 1.004 (_08703_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23809 nets in build/si/data/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup -2.925 hold -0.229, under 0.00 ns: 268 setup and 36 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 40858 nets in build/si/data/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -2.363 hold 0.138, under 0.00 ns: 536 setup and 0 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 1759, hold 144, in build/si/data/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -2.925 ns, u_part2/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part2) to u_part2/xout_data[22]$_DFFE_PP0P_/D (u_part2)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.229 ns, u_part2/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part2) to u_part2/u_ref.u_macro/A_BM[63] (u_part2)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 10 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23809 nets in build/si/data/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.389 hold -0.105, under 0.00 ns: 0 setup and 62 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 40858 nets in build/si/data/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.667 hold 0.050, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 221, in build/si/data/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   2.194 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.105 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23809 nets in build/si/data/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 10.246 hold -0.229, under 0.00 ns: 0 setup and 36 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 40858 nets in build/si/data/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -0.723 hold -0.140, under 0.00 ns: 4 setup and 86 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 230, in build/si/data/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   4.251 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.229 ns, u_part2/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part2) to u_part2/u_ref.u_macro/A_BM[63] (u_part2)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 9 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23809 nets in build/si/data/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 17.461 hold -0.105, under 0.00 ns: 0 setup and 62 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 40858 nets in build/si/data/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.956 hold -0.055, under 0.00 ns: 0 setup and 88 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 307, in build/si/data/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.556 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.105 ns, u_part0/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part0) to u_part0/u_ref.u_macro/A_BM[63] (u_part0)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus       212   -1.834       0        -
# bound    partition     1064   -2.929       0        -
# bound    top            494   -2.363       0        -
# bound    scan             0        -       0        -
# bound    hold           374   -0.229     536   -0.105
# refined  band bus       211   -1.831       0        -
# refined  partition     1056   -2.925       0        -
# refined  top            492   -2.363       0        -
# refined  scan             0        -       0        -
# refined  hold           374   -0.229     528   -0.105
