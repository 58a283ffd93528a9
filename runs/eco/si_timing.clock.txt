# si_timing.clock.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of clock nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; clock nets coupled; 23748 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 254.50 pF, early 263.34, late 283.72; largest coupled share 1.000 (clknet_10_2_0_clk)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; clock nets coupled; 23748 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 199.97 pF, early 206.91, late 222.92; largest coupled share 1.000 (clknet_10_2_0_clk)
si_spef: bound fie_top slow_1p08V_125C: bounding case; clock nets coupled; 40834 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 385.57 pF, early 400.92, late 428.33; largest coupled share 1.000 (clknet_leaf_8__02087_)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; clock nets coupled; 40834 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 302.95 pF, early 315.01, late 336.54; largest coupled share 1.000 (clknet_leaf_8__02087_)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23815 nets in build/si/clock/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -0.249 hold -0.424, under 0.00 ns: 101 setup and 275 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 40836 nets in build/si/clock/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -0.313 hold -0.314, under 0.00 ns: 245 setup and 526 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 405, hold 1561, in build/si/clock/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -0.284 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.570 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 25 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23815 nets in build/si/clock/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.386 hold -0.132, under 0.00 ns: 0 setup and 235 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 40836 nets in build/si/clock/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.543 hold -0.113, under 0.00 ns: 0 setup and 509 hold endpoints MISS
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 1376, in build/si/clock/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   2.102 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.216 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23815 nets in build/si/clock/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 13.028 hold -0.424, under 0.00 ns: 0 setup and 275 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 40836 nets in build/si/clock/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.277 hold -0.314, under 0.00 ns: 231 setup and 580 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 1615, in build/si/clock/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   5.234 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.570 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 23 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23815 nets in build/si/clock/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 18.410 hold -0.132, under 0.00 ns: 0 setup and 235 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 40836 nets in build/si/clock/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.787 hold -0.113, under 0.00 ns: 0 setup and 568 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 1435, in build/si/clock/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.880 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.216 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.852 of the coupling kept; clock nets coupled; 23748 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 254.50 pF, early 267.86, late 279.19; largest coupled share 0.822 (clknet_4_0_0__00322_)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.867 of the coupling kept; clock nets coupled; 23748 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 199.97 pF, early 210.27, late 219.56; largest coupled share 0.835 (clknet_4_0_0__00322_)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.892 of the coupling kept; clock nets coupled; 40834 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 385.57 pF, early 405.85, late 423.41; largest coupled share 0.950 (clk_delay8697)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.911 of the coupling kept; clock nets coupled; 40834 nets, 1419 coupled, 0 without wire, 0 planted; wire capacitance 302.95 pF, early 318.47, late 333.09; largest coupled share 1.000 (clk_delay8697)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23815 nets in build/si/clock/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup 0.020 hold -0.040, under 0.00 ns: 0 setup and 8 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 40836 nets in build/si/clock/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -0.107 hold 0.012, under 0.00 ns: 4 setup and 0 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 3, in build/si/clock/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup   0.012 ns, u_engine.u_frame_seq.xbar_mode[3]$_DFFE_PP0P_/Q (top) to u_engine.u_win_stream.win_coef[7]$_DFF_PP0_/D (top)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.215 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 2 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23815 nets in build/si/clock/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.457 hold -0.025, under 0.00 ns: 0 setup and 20 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 40836 nets in build/si/clock/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.598 hold -0.020, under 0.00 ns: 0 setup and 2 hold endpoints MISS
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 21, in build/si/clock/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   2.195 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.112 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23815 nets in build/si/clock/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 13.410 hold -0.040, under 0.00 ns: 0 setup and 8 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 40836 nets in build/si/clock/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup -0.069 hold 0.012, under 0.00 ns: 3 setup and 0 hold endpoints MISS
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 3, in build/si/clock/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   5.238 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.215 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 2 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23815 nets in build/si/clock/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 18.517 hold -0.025, under 0.00 ns: 0 setup and 20 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 40836 nets in build/si/clock/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.864 hold -0.020, under 0.00 ns: 0 setup and 2 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 21, in build/si/clock/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.881 ns, u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.112 ns, u_engine.u_win_stream.win_coef[15]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 1 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus         6   -0.251       0        -
# bound    partition      384   -0.149       0        -
# bound    top             15   -0.284       0        -
# bound    scan             0        -       0        -
# bound    hold          3176   -0.570    2811   -0.216
# refined  band bus         0        -       0        -
# refined  partition        0        -       0        -
# refined  top              0        -       0        -
# refined  scan             0        -       0        -
# refined  hold             6   -0.215      42   -0.112
