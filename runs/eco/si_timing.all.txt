# si_timing.all.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of all nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; all nets coupled; 23742 nets, 23742 coupled, 0 without wire, 0 planted; wire capacitance 254.10 pF, early 62.36, late 483.92; largest coupled share 1.001 (_04067_)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; all nets coupled; 23742 nets, 23742 coupled, 0 without wire, 0 planted; wire capacitance 199.65 pF, early 49.00, late 380.22; largest coupled share 1.001 (_04067_)
si_spef: bound fie_top slow_1p08V_125C: bounding case; all nets coupled; 40856 nets, 40853 coupled, 0 without wire, 0 planted; wire capacitance 385.99 pF, early 96.62, late 733.37; largest coupled share 1.001 (_10380_)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; all nets coupled; 40856 nets, 40853 coupled, 0 without wire, 0 planted; wire capacitance 303.28 pF, early 75.91, late 576.22; largest coupled share 1.001 (_10380_)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23809 nets in build/si/all/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -3.235 hold -0.828, under 0.00 ns: 467 setup and 793 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 40858 nets in build/si/all/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -2.922 hold -0.479, under 0.00 ns: 1183 setup and 908 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2829, hold 4008, in build/si/all/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -3.235 ns, u_part1/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part1) to u_part1/xout_data[16]$_DFFE_PP0P_/D (u_part1)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.849 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 46 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23809 nets in build/si/all/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.218 hold -0.300, under 0.00 ns: 0 setup and 743 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 40858 nets in build/si/all/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.478 hold -0.163, under 0.00 ns: 0 setup and 814 hold endpoints MISS
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 3776, in build/si/all/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   1.901 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.317 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 27 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23809 nets in build/si/all/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 9.439 hold -0.828, under 0.00 ns: 0 setup and 793 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 40858 nets in build/si/all/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -1.301 hold -0.866, under 0.00 ns: 264 setup and 4574 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 7685, in build/si/all/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   4.239 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.868 ns, scan_en (port) to u_engine.g_lane[0].u_shift_lane.part_acc[15]$_DFF_PP0_/SCE (top)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 43 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23809 nets in build/si/all/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 17.230 hold -0.300, under 0.00 ns: 0 setup and 743 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 40858 nets in build/si/all/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.741 hold -0.290, under 0.00 ns: 0 setup and 4098 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 7070, in build/si/all/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.553 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.317 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 27 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.959 of the coupling kept; all nets coupled; 23742 nets, 23742 coupled, 0 without wire, 0 planted; wire capacitance 254.10 pF, early 70.72, late 475.56; largest coupled share 1.003 (net2292)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.962 of the coupling kept; all nets coupled; 23742 nets, 23742 coupled, 0 without wire, 0 planted; wire capacitance 199.65 pF, early 55.05, late 374.17; largest coupled share 1.003 (net2292)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.983 of the coupling kept; all nets coupled; 40856 nets, 40853 coupled, 0 without wire, 0 planted; wire capacitance 385.99 pF, early 101.82, late 728.17; largest coupled share 1.004 (_08703_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.983 of the coupling kept; all nets coupled; 40856 nets, 40853 coupled, 0 without wire, 0 planted; wire capacitance 303.28 pF, early 79.90, late 572.24; largest coupled share 1.004 (_08703_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23809 nets in build/si/all/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup -3.155 hold -0.708, under 0.00 ns: 359 setup and 542 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 40858 nets in build/si/all/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -2.852 hold -0.370, under 0.00 ns: 1109 setup and 350 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2339, hold 2502, in build/si/all/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -3.155 ns, u_part1/g_fft_single.u_fft.result_valid$_DFF_PP0_/Q (u_part1) to u_part1/xout_data[16]$_DFFE_PP0P_/D (u_part1)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.716 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 38 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23809 nets in build/si/all/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.254 hold -0.263, under 0.00 ns: 0 setup and 474 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 40858 nets in build/si/all/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.495 hold -0.129, under 0.00 ns: 0 setup and 246 hold endpoints MISS
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 2170, in build/si/all/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   1.948 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.268 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23809 nets in build/si/all/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 9.626 hold -0.708, under 0.00 ns: 0 setup and 542 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 40858 nets in build/si/all/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -1.243 hold -0.780, under 0.00 ns: 250 setup and 3750 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 5895, in build/si/all/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   4.243 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.779 ns, scan_en (port) to u_engine.g_lane[0].u_shift_lane.part_acc[15]$_DFF_PP0_/SCE (top)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 36 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23809 nets in build/si/all/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 17.285 hold -0.263, under 0.00 ns: 0 setup and 475 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 40858 nets in build/si/all/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.761 hold -0.265, under 0.00 ns: 0 setup and 3186 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 5152, in build/si/all/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.554 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.268 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus       368   -2.771       0        -
# bound    partition     1740   -3.235       0        -
# bound    top            721   -2.922       0        -
# bound    scan             0        -       0        -
# bound    hold         11693   -0.868   10846   -0.317
# refined  band bus       350   -2.620       0        -
# refined  partition     1320   -3.155       0        -
# refined  top            669   -2.852       0        -
# refined  scan             0        -       0        -
# refined  hold          8397   -0.779    7322   -0.268
