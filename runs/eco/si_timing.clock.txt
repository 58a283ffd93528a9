# si_timing.clock.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of clock nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; clock nets coupled; 23742 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 254.10 pF, early 262.99, late 283.30; largest coupled share 1.000 (clknet_10_2_0_clk)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; clock nets coupled; 23742 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 199.65 pF, early 206.63, late 222.59; largest coupled share 1.000 (clknet_10_2_0_clk)
si_spef: bound fie_top slow_1p08V_125C: bounding case; clock nets coupled; 40856 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 385.99 pF, early 401.31, late 428.68; largest coupled share 1.000 (clknet_leaf_8__02087_)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; clock nets coupled; 40856 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 303.28 pF, early 315.31, late 336.82; largest coupled share 1.000 (clknet_leaf_8__02087_)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23809 nets in build/si/clock/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -0.259 hold -0.425, under 0.00 ns: 103 setup and 275 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 40858 nets in build/si/clock/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -0.311 hold -0.316, under 0.00 ns: 246 setup and 521 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 409, hold 1558, in build/si/clock/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -0.292 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.581 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23809 nets in build/si/clock/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.383 hold -0.132, under 0.00 ns: 0 setup and 234 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 40858 nets in build/si/clock/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.544 hold -0.113, under 0.00 ns: 0 setup and 513 hold endpoints MISS
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 1373, in build/si/clock/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   2.095 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.224 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23809 nets in build/si/clock/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 13.043 hold -0.425, under 0.00 ns: 0 setup and 275 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 40858 nets in build/si/clock/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.282 hold -0.316, under 0.00 ns: 231 setup and 574 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 1611, in build/si/clock/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   5.232 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.581 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 24 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23809 nets in build/si/clock/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 18.430 hold -0.132, under 0.00 ns: 0 setup and 234 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 40858 nets in build/si/clock/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.787 hold -0.113, under 0.00 ns: 0 setup and 572 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 1432, in build/si/clock/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.879 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.224 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.853 of the coupling kept; clock nets coupled; 23742 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 254.10 pF, early 267.53, late 278.75; largest coupled share 0.822 (clknet_4_0_0__00322_)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.867 of the coupling kept; clock nets coupled; 23742 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 199.65 pF, early 210.01, late 219.21; largest coupled share 0.835 (clknet_4_0_0__00322_)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.892 of the coupling kept; clock nets coupled; 40856 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 385.99 pF, early 406.24, late 423.74; largest coupled share 0.949 (clk_delay8697)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.910 of the coupling kept; clock nets coupled; 40856 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 303.28 pF, early 318.78, late 333.35; largest coupled share 1.000 (clk_delay8697)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23809 nets in build/si/clock/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup 0.008 hold -0.040, under 0.00 ns: 0 setup and 9 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 40858 nets in build/si/clock/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -0.102 hold 0.013, under 0.00 ns: 3 setup and 0 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 3, in build/si/clock/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup   0.015 ns, u_engine.u_frame_seq.xbar_mode[3]$_DFFE_PP0P_/Q (top) to u_engine.u_win_stream.win_coef[7]$_DFF_PP0_/D (top)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.206 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23809 nets in build/si/clock/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.455 hold -0.023, under 0.00 ns: 0 setup and 18 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 40858 nets in build/si/clock/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.599 hold -0.020, under 0.00 ns: 0 setup and 2 hold endpoints MISS
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 19, in build/si/clock/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   2.199 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.109 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23809 nets in build/si/clock/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 13.426 hold -0.040, under 0.00 ns: 0 setup and 9 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 40858 nets in build/si/clock/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -0.038 hold 0.013, under 0.00 ns: 4 setup and 0 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 3, in build/si/clock/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   5.236 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.206 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23809 nets in build/si/clock/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 18.540 hold -0.023, under 0.00 ns: 0 setup and 18 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 40858 nets in build/si/clock/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.865 hold -0.020, under 0.00 ns: 0 setup and 2 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 19, in build/si/clock/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.880 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.109 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus         4   -0.145       0        -
# bound    partition      388   -0.144       0        -
# bound    top             17   -0.292       0        -
# bound    scan             0        -       0        -
# bound    hold          3169   -0.581    2805   -0.224
# refined  band bus         0        -       0        -
# refined  partition        0        -       0        -
# refined  top              0        -       0        -
# refined  scan             0        -       0        -
# refined  hold             6   -0.206      38   -0.109
