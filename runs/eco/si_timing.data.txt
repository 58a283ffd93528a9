# si_timing.data.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of data nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; data nets coupled; 23758 nets, 22597 coupled, 0 without wire, 0 planted; wire capacitance 254.46 pF, early 72.63, late 474.37; largest coupled share 1.001 (_04067_)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; data nets coupled; 23758 nets, 22597 coupled, 0 without wire, 0 planted; wire capacitance 199.94 pF, early 57.07, late 372.72; largest coupled share 1.001 (_04067_)
si_spef: bound fie_top slow_1p08V_125C: bounding case; data nets coupled; 41421 nets, 39969 coupled, 0 without wire, 0 planted; wire capacitance 402.14 pF, early 110.98, late 751.85; largest coupled share 1.002 (net11748)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; data nets coupled; 41421 nets, 39969 coupled, 0 without wire, 0 planted; wire capacitance 315.97 pF, early 87.20, late 590.74; largest coupled share 1.002 (net11748)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23825 nets in build/si/data/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -2.957 hold -0.232, under 0.00 ns: 269 setup and 36 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 41423 nets in build/si/data/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -2.264 hold 0.297, under 0.00 ns: 398 setup and 0 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 1660, hold 144, in build/si/data/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -2.957 ns, u_part2/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part2) to u_part2/xout_data[22]$_DFFE_PP0P_/D (u_part2)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.232 ns, u_part3/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part3) to u_part3/u_ref.u_macro/A_BM[63] (u_part3)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 12 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23825 nets in build/si/data/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.388 hold -0.106, under 0.00 ns: 0 setup and 66 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 41423 nets in build/si/data/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.715 hold 0.084, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 256, in build/si/data/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   2.109 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[29].word_q[24]$_DFFE_PP_/SCD (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 4 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23825 nets in build/si/data/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 10.283 hold -0.233, under 0.00 ns: 0 setup and 36 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 41423 nets in build/si/data/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.369 hold 0.297, under 0.00 ns: 6 setup and 0 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 144, in build/si/data/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   4.274 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.233 ns, u_part3/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part3) to u_part3/u_ref.u_macro/A_BM[63] (u_part3)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 10 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23825 nets in build/si/data/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 17.473 hold -0.106, under 0.00 ns: 0 setup and 66 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 41423 nets in build/si/data/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.873 hold 0.084, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 256, in build/si/data/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.536 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 4 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.955 of the coupling kept; data nets coupled; 23758 nets, 22597 coupled, 0 without wire, 0 planted; wire capacitance 254.46 pF, early 78.75, late 468.25; largest coupled share 1.003 (net2292)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.959 of the coupling kept; data nets coupled; 23758 nets, 22597 coupled, 0 without wire, 0 planted; wire capacitance 199.94 pF, early 61.48, late 368.30; largest coupled share 1.003 (net2292)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.980 of the coupling kept; data nets coupled; 41421 nets, 39969 coupled, 0 without wire, 0 planted; wire capacitance 402.14 pF, early 114.81, late 748.01; largest coupled share 1.003 (_07604_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.981 of the coupling kept; data nets coupled; 41421 nets, 39969 coupled, 0 without wire, 0 planted; wire capacitance 315.97 pF, early 90.14, late 587.79; largest coupled share 1.003 (_07604_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23825 nets in build/si/data/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup -2.952 hold -0.232, under 0.00 ns: 267 setup and 36 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 41423 nets in build/si/data/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -2.264 hold 0.297, under 0.00 ns: 393 setup and 0 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 1645, hold 144, in build/si/data/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -2.952 ns, u_part2/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part2) to u_part2/xout_data[22]$_DFFE_PP0P_/D (u_part2)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.232 ns, u_part2/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part2) to u_part2/u_ref.u_macro/A_BM[63] (u_part2)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 12 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23825 nets in build/si/data/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.389 hold -0.106, under 0.00 ns: 0 setup and 65 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 41423 nets in build/si/data/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.715 hold 0.084, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 256, in build/si/data/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   2.109 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[29].word_q[24]$_DFFE_PP_/SCD (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 3 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23825 nets in build/si/data/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 10.296 hold -0.232, under 0.00 ns: 0 setup and 36 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 41423 nets in build/si/data/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -0.362 hold 0.297, under 0.00 ns: 6 setup and 0 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 144, in build/si/data/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   4.276 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.232 ns, u_part2/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part2) to u_part2/u_ref.u_macro/A_BM[63] (u_part2)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 10 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23825 nets in build/si/data/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 17.477 hold -0.106, under 0.00 ns: 0 setup and 65 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 41423 nets in build/si/data/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.873 hold 0.084, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 256, in build/si/data/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.537 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.106 ns, u_part1/u_work_agen.fft_address_q[5]$_DFF_P_/Q (u_part1) to u_part1/u_ref.u_macro/A_BM[63] (u_part1)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 3 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus       260   -2.793       0        -
# bound    partition     1056   -2.957       0        -
# bound    top            344   -2.264       0        -
# bound    scan             0        -       0        -
# bound    hold           288   -0.233     512   -0.106
# refined  band bus       258   -2.789       0        -
# refined  partition     1048   -2.952       0        -
# refined  top            339   -2.264       0        -
# refined  scan             0        -       0        -
# refined  hold           288   -0.232     512   -0.106
