# si_timing.all.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of all nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; all nets coupled; 23748 nets, 23748 coupled, 0 without wire, 0 planted; wire capacitance 254.50 pF, early 62.54, late 484.51; largest coupled share 1.001 (_04067_)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; all nets coupled; 23748 nets, 23748 coupled, 0 without wire, 0 planted; wire capacitance 199.97 pF, early 49.14, late 380.69; largest coupled share 1.001 (_04067_)
si_spef: bound fie_top slow_1p08V_125C: bounding case; all nets coupled; 40834 nets, 40831 coupled, 0 without wire, 0 planted; wire capacitance 385.57 pF, early 96.70, late 732.55; largest coupled share 1.001 (_16383_)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; all nets coupled; 40834 nets, 40831 coupled, 0 without wire, 0 planted; wire capacitance 302.95 pF, early 75.98, late 575.57; largest coupled share 1.001 (_16383_)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23815 nets in build/si/all/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -3.304 hold -0.827, under 0.00 ns: 463 setup and 792 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 40836 nets in build/si/all/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -2.891 hold -0.479, under 0.00 ns: 1136 setup and 918 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2786, hold 4012, in build/si/all/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -3.635 ns, u_part0/xout_valid[1]$_DFF_PP0_/Q (u_part0) to u_engine.u_crossbar.rd_data[17]$_DFF_PP0_/D (top)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.836 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 44 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23815 nets in build/si/all/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.220 hold -0.298, under 0.00 ns: 0 setup and 743 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 40836 nets in build/si/all/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.480 hold -0.163, under 0.00 ns: 0 setup and 824 hold endpoints MISS
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 3785, in build/si/all/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   1.888 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.309 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 26 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23815 nets in build/si/all/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 9.365 hold -0.827, under 0.00 ns: 0 setup and 792 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 40836 nets in build/si/all/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -1.275 hold -0.869, under 0.00 ns: 264 setup and 4630 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 7773, in build/si/all/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   4.241 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.873 ns, scan_en (port) to u_engine.g_lane[0].u_shift_lane.part_acc[15]$_DFF_PP0_/SCE (top)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 42 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23815 nets in build/si/all/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 17.186 hold -0.298, under 0.00 ns: 0 setup and 743 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 40836 nets in build/si/all/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.742 hold -0.291, under 0.00 ns: 0 setup and 4108 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 7081, in build/si/all/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.553 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.309 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 26 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.960 of the coupling kept; all nets coupled; 23748 nets, 23748 coupled, 0 without wire, 0 planted; wire capacitance 254.50 pF, early 70.82, late 476.23; largest coupled share 1.001 (net1651)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.963 of the coupling kept; all nets coupled; 23748 nets, 23748 coupled, 0 without wire, 0 planted; wire capacitance 199.97 pF, early 55.09, late 374.74; largest coupled share 1.001 (_12920_)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.983 of the coupling kept; all nets coupled; 40834 nets, 40831 coupled, 0 without wire, 0 planted; wire capacitance 385.57 pF, early 101.88, late 727.37; largest coupled share 1.004 (_08703_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.983 of the coupling kept; all nets coupled; 40834 nets, 40831 coupled, 0 without wire, 0 planted; wire capacitance 302.95 pF, early 79.92, late 571.64; largest coupled share 1.004 (_08703_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23815 nets in build/si/all/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup -3.225 hold -0.707, under 0.00 ns: 358 setup and 545 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 40836 nets in build/si/all/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -2.822 hold -0.370, under 0.00 ns: 1080 setup and 363 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2320, hold 2533, in build/si/all/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -3.487 ns, u_part0/xout_valid[1]$_DFF_PP0_/Q (u_part0) to u_engine.u_crossbar.rd_data[17]$_DFF_PP0_/D (top)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.722 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 37 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23815 nets in build/si/all/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.256 hold -0.262, under 0.00 ns: 0 setup and 484 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 40836 nets in build/si/all/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.497 hold -0.130, under 0.00 ns: 0 setup and 280 hold endpoints MISS
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 2245, in build/si/all/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   1.929 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[10].word_q[19]$_DFFE_PP_/SCD (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.267 ns, u_result.res_tdata[26]$_DFFE_PP0P_/Q (top) to res_tdata[26] (port)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23815 nets in build/si/all/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 9.551 hold -0.708, under 0.00 ns: 0 setup and 545 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 40836 nets in build/si/all/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -1.218 hold -0.785, under 0.00 ns: 252 setup and 3785 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 5957, in build/si/all/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   4.244 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.787 ns, scan_en (port) to u_engine.g_lane[0].u_shift_lane.part_acc[15]$_DFF_PP0_/SCE (top)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 35 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23815 nets in build/si/all/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 17.240 hold -0.262, under 0.00 ns: 0 setup and 484 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 40836 nets in build/si/all/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.762 hold -0.267, under 0.00 ns: 0 setup and 3254 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 5262, in build/si/all/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.555 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.269 ns, scan_en (port) to u_engine.g_lane[0].u_shift_lane.part_acc[15]$_DFF_PP0_/SCE (top)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus       357   -3.635       0        -
# bound    partition     1728   -3.304       0        -
# bound    top            701   -2.891       0        -
# bound    scan             0        -       0        -
# bound    hold         11785   -0.873   10866   -0.309
# refined  band bus       292   -3.487       0        -
# refined  partition     1320   -3.225       0        -
# refined  top            708   -2.822       0        -
# refined  scan             0        -       0        -
# refined  hold          8490   -0.787    7507   -0.269
