# si_timing.all.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of all nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; all nets coupled; 23758 nets, 23758 coupled, 0 without wire, 0 planted; wire capacitance 254.46 pF, early 62.44, late 484.55; largest coupled share 1.001 (_04067_)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; all nets coupled; 23758 nets, 23758 coupled, 0 without wire, 0 planted; wire capacitance 199.94 pF, early 49.06, late 380.72; largest coupled share 1.001 (_04067_)
si_spef: bound fie_top slow_1p08V_125C: bounding case; all nets coupled; 41421 nets, 41420 coupled, 0 without wire, 0 planted; wire capacitance 402.14 pF, early 97.23, late 765.60; largest coupled share 1.002 (net11748)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; all nets coupled; 41421 nets, 41420 coupled, 0 without wire, 0 planted; wire capacitance 315.97 pF, early 76.39, late 601.54; largest coupled share 1.002 (net11748)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23825 nets in build/si/all/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -3.225 hold -0.827, under 0.00 ns: 461 setup and 797 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 41423 nets in build/si/all/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -2.854 hold -0.527, under 0.00 ns: 1007 setup and 1874 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2749, hold 4885, in build/si/all/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -3.840 ns, u_part0/xout_data[29]$_DFFE_PP0P_/Q (u_part0) to u_engine.u_frame_seq.fit_y_plus[13]$_DFFE_PP0P_/D (top)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.952 ns, u_engine.u_frame_seq.ctl_arg[45]$_DFFE_PP0P_/Q (top) to u_part2/arg_q[5]$_DFF_PP0_/D (u_part2)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 45 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23825 nets in build/si/all/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.219 hold -0.299, under 0.00 ns: 0 setup and 744 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 41423 nets in build/si/all/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.516 hold -0.179, under 0.00 ns: 0 setup and 1927 hold endpoints MISS
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 4747, in build/si/all/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   1.825 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[29].word_q[24]$_DFFE_PP_/SCD (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.361 ns, u_engine.u_frame_seq.ctl_arg[45]$_DFFE_PP0P_/Q (top) to u_part2/arg_q[5]$_DFF_PP0_/D (u_part2)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23825 nets in build/si/all/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 9.495 hold -0.827, under 0.00 ns: 0 setup and 797 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 41423 nets in build/si/all/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.949 hold -0.527, under 0.00 ns: 243 setup and 2460 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 5515, in build/si/all/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   4.268 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.952 ns, u_engine.u_frame_seq.ctl_arg[45]$_DFFE_PP0P_/Q (top) to u_part2/arg_q[5]$_DFF_PP0_/D (u_part2)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 40 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23825 nets in build/si/all/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 17.246 hold -0.299, under 0.00 ns: 0 setup and 744 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 41423 nets in build/si/all/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.654 hold -0.179, under 0.00 ns: 0 setup and 2148 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 4957, in build/si/all/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.534 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.361 ns, u_engine.u_frame_seq.ctl_arg[45]$_DFFE_PP0P_/Q (top) to u_part2/arg_q[5]$_DFF_PP0_/D (u_part2)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 22 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.959 of the coupling kept; all nets coupled; 23758 nets, 23758 coupled, 0 without wire, 0 planted; wire capacitance 254.46 pF, early 70.84, late 476.16; largest coupled share 1.003 (net2292)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.962 of the coupling kept; all nets coupled; 23758 nets, 23758 coupled, 0 without wire, 0 planted; wire capacitance 199.94 pF, early 55.16, late 374.63; largest coupled share 1.003 (net2292)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.982 of the coupling kept; all nets coupled; 41421 nets, 41420 coupled, 0 without wire, 0 planted; wire capacitance 402.14 pF, early 102.80, late 760.02; largest coupled share 1.003 (_07604_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.983 of the coupling kept; all nets coupled; 41421 nets, 41420 coupled, 0 without wire, 0 planted; wire capacitance 315.97 pF, early 80.58, late 597.35; largest coupled share 1.003 (_07604_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23825 nets in build/si/all/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup -3.144 hold -0.704, under 0.00 ns: 360 setup and 540 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 41423 nets in build/si/all/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -2.771 hold -0.387, under 0.00 ns: 875 setup and 1766 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2310, hold 3893, in build/si/all/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -3.655 ns, u_part0/xout_data[29]$_DFFE_PP0P_/Q (u_part0) to u_engine.u_frame_seq.fit_y_plus[13]$_DFFE_PP0P_/D (top)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.782 ns, u_engine.u_frame_seq.ctl_arg[71]$_DFFE_PP0P_/Q (top) to u_part3/arg_q[11]$_DFF_PP0_/D (u_part3)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 37 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23825 nets in build/si/all/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.255 hold -0.262, under 0.00 ns: 0 setup and 478 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 41423 nets in build/si/all/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.540 hold -0.134, under 0.00 ns: 0 setup and 1846 hold endpoints MISS
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 3702, in build/si/all/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   1.858 ns, scan_in[8] (port) to u_result.u_fifo.gen_word[29].word_q[24]$_DFFE_PP_/SCD (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.311 ns, u_engine.u_frame_seq.ctl_arg[45]$_DFFE_PP0P_/Q (top) to u_part2/arg_q[5]$_DFF_PP0_/D (u_part2)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23825 nets in build/si/all/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 9.687 hold -0.704, under 0.00 ns: 0 setup and 540 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 41423 nets in build/si/all/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -0.865 hold -0.387, under 0.00 ns: 179 setup and 1851 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 3982, in build/si/all/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   4.270 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.782 ns, u_engine.u_frame_seq.ctl_arg[71]$_DFFE_PP0P_/Q (top) to u_part3/arg_q[11]$_DFF_PP0_/D (u_part3)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 34 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23825 nets in build/si/all/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 17.301 hold -0.262, under 0.00 ns: 0 setup and 479 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 41423 nets in build/si/all/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.678 hold -0.134, under 0.00 ns: 0 setup and 1885 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 3744, in build/si/all/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.536 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.311 ns, u_engine.u_frame_seq.ctl_arg[45]$_DFFE_PP0P_/Q (top) to u_part2/arg_q[5]$_DFF_PP0_/D (u_part2)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus       452   -3.840       0        -
# bound    partition     1716   -3.225       0        -
# bound    top            581   -2.854       0        -
# bound    scan             0        -       0        -
# bound    hold         10400   -0.952    9704   -0.361
# refined  band bus       437   -3.655       0        -
# refined  partition     1324   -3.144       0        -
# refined  top            549   -2.771       0        -
# refined  scan             0        -       0        -
# refined  hold          7875   -0.782    7446   -0.311
