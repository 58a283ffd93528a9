# si_timing.clock.txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)
# couplings of clock nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined
si_spef: bound fie_part slow_1p08V_125C: bounding case; clock nets coupled; 23758 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 254.46 pF, early 263.31, late 283.68; largest coupled share 1.000 (clknet_10_2_0_clk)
si_spef: bound fie_part fast_1p32V_m40C: bounding case; clock nets coupled; 23758 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 199.94 pF, early 206.89, late 222.89; largest coupled share 1.000 (clknet_10_2_0_clk)
si_spef: bound fie_top slow_1p08V_125C: bounding case; clock nets coupled; 41421 nets, 1451 coupled, 0 without wire, 0 planted; wire capacitance 402.14 pF, early 417.66, late 445.16; largest coupled share 1.000 (clk_u_part08849)
si_spef: bound fie_top fast_1p32V_m40C: bounding case; clock nets coupled; 41421 nets, 1451 coupled, 0 without wire, 0 planted; wire capacitance 315.97 pF, early 328.17, late 349.77; largest coupled share 1.000 (clk_u_part08849)
si_timing: bound fie_part func slow_1p08V_125C, slews of 23825 nets in build/si/clock/fie_part.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part func slow_1p08V_125C setup -0.252 hold -0.422, under 0.00 ns: 100 setup and 275 hold endpoints MISS
si_timing: bound fie_top func slow_1p08V_125C, slews of 41423 nets in build/si/clock/fie_top.bound.func.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top func slow_1p08V_125C setup -0.358 hold -0.310, under 0.00 ns: 120 setup and 1724 hold endpoints MISS
si_timing: bound flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 399, hold 2793, in build/si/clock/flat.bound.func.slow_1p08V_125C.paths.tsv
si_timing: bound flat func slow_1p08V_125C, worst setup  -0.565 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: bound flat func slow_1p08V_125C, worst hold   -0.533 ns, u_engine.u_frame_seq.ctl_op[15]$_DFFE_PP0P_/Q (top) to u_part3/op_q[3]$_DFF_PP0_/D (u_part3)
si_timing: bound flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 28 found
si_timing: bound fie_part func fast_1p32V_m40C, slews of 23825 nets in build/si/clock/fie_part.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part func fast_1p32V_m40C setup 1.384 hold -0.132, under 0.00 ns: 0 setup and 235 hold endpoints MISS
si_timing: bound fie_top func fast_1p32V_m40C, slews of 41423 nets in build/si/clock/fie_top.bound.func.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top func fast_1p32V_m40C setup 0.589 hold -0.109, under 0.00 ns: 0 setup and 1760 hold endpoints MISS
si_timing: bound flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 2652, in build/si/clock/flat.bound.func.fast_1p32V_m40C.paths.tsv
si_timing: bound flat func fast_1p32V_m40C, worst setup   2.030 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: bound flat func fast_1p32V_m40C, worst hold   -0.196 ns, u_engine.u_crossbar.xin_data[58]$_DFF_PP0_/Q (top) to u_part1/xin_q[26]$_DFF_PP0_/D (u_part1)
si_timing: bound flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_timing: bound fie_part shift slow_1p08V_125C, slews of 23825 nets in build/si/clock/fie_part.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_part shift slow_1p08V_125C setup 13.073 hold -0.422, under 0.00 ns: 0 setup and 275 hold endpoints MISS
si_timing: bound fie_top shift slow_1p08V_125C, slews of 41423 nets in build/si/clock/fie_top.bound.shift.slow_1p08V_125C.slews.tsv
si_timing: bound fie_top shift slow_1p08V_125C setup -0.225 hold -0.310, under 0.00 ns: 100 setup and 1724 hold endpoints MISS
si_timing: bound flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 2793, in build/si/clock/flat.bound.shift.slow_1p08V_125C.paths.tsv
si_timing: bound flat shift slow_1p08V_125C, worst setup   5.019 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift slow_1p08V_125C, worst hold   -0.533 ns, u_engine.u_frame_seq.ctl_op[15]$_DFFE_PP0P_/Q (top) to u_part3/op_q[3]$_DFF_PP0_/D (u_part3)
si_timing: bound flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 25 found
si_timing: bound fie_part shift fast_1p32V_m40C, slews of 23825 nets in build/si/clock/fie_part.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_part shift fast_1p32V_m40C setup 18.438 hold -0.132, under 0.00 ns: 0 setup and 235 hold endpoints MISS
si_timing: bound fie_top shift fast_1p32V_m40C, slews of 41423 nets in build/si/clock/fie_top.bound.shift.fast_1p32V_m40C.slews.tsv
si_timing: bound fie_top shift fast_1p32V_m40C setup 0.758 hold -0.109, under 0.00 ns: 0 setup and 1760 hold endpoints MISS
si_timing: bound flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 2652, in build/si/clock/flat.bound.shift.fast_1p32V_m40C.paths.tsv
si_timing: bound flat shift fast_1p32V_m40C, worst setup   6.776 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: bound flat shift fast_1p32V_m40C, worst hold   -0.196 ns, u_engine.u_crossbar.xin_data[58]$_DFF_PP0_/Q (top) to u_part1/xin_q[26]$_DFF_PP0_/D (u_part1)
si_timing: bound flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 21 found
si_spef: refined fie_part slow_1p08V_125C: refined, 0.852 of the coupling kept; clock nets coupled; 23758 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 254.46 pF, early 267.85, late 279.15; largest coupled share 0.822 (clknet_4_0_0__00322_)
si_spef: refined fie_part fast_1p32V_m40C: refined, 0.867 of the coupling kept; clock nets coupled; 23758 nets, 1161 coupled, 0 without wire, 0 planted; wire capacitance 199.94 pF, early 210.26, late 219.52; largest coupled share 0.835 (clknet_4_0_0__00322_)
si_spef: refined fie_top slow_1p08V_125C: refined, 0.886 of the coupling kept; clock nets coupled; 41421 nets, 1451 coupled, 0 without wire, 0 planted; wire capacitance 402.14 pF, early 422.85, late 439.97; largest coupled share 0.857 (_02089_)
si_spef: refined fie_top fast_1p32V_m40C: refined, 0.905 of the coupling kept; clock nets coupled; 41421 nets, 1451 coupled, 0 without wire, 0 planted; wire capacitance 315.97 pF, early 331.82, late 346.11; largest coupled share 0.896 (_02089_)
si_timing: refined fie_part func slow_1p08V_125C, slews of 23825 nets in build/si/clock/fie_part.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part func slow_1p08V_125C setup 0.017 hold -0.035, under 0.00 ns: 0 setup and 5 hold endpoints MISS
si_timing: refined fie_top func slow_1p08V_125C, slews of 41423 nets in build/si/clock/fie_top.refined.func.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top func slow_1p08V_125C setup -0.024 hold 0.032, under 0.00 ns: 1 setup and 0 hold endpoints MISS
si_timing: refined flat func slow_1p08V_125C, endpoints under 0.0 ns, setup 2, hold 37, in build/si/clock/flat.refined.func.slow_1p08V_125C.paths.tsv
si_timing: refined flat func slow_1p08V_125C, worst setup  -0.243 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: refined flat func slow_1p08V_125C, worst hold   -0.188 ns, u_engine.g_lane[0].u_whiten.g_cordic[4].u_stage.out_x[5]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat func slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 12 found
si_timing: refined fie_part func fast_1p32V_m40C, slews of 23825 nets in build/si/clock/fie_part.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part func fast_1p32V_m40C setup 1.456 hold -0.023, under 0.00 ns: 0 setup and 18 hold endpoints MISS
si_timing: refined fie_top func fast_1p32V_m40C, slews of 41423 nets in build/si/clock/fie_top.refined.func.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top func fast_1p32V_m40C setup 0.652 hold -0.004, under 0.00 ns: 0 setup and 4 hold endpoints MISS
si_timing: refined flat func fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 101, in build/si/clock/flat.refined.func.fast_1p32V_m40C.paths.tsv
si_timing: refined flat func fast_1p32V_m40C, worst setup   2.118 ns, res_tready (port) to u_result.u_fifo.out_room[5]$_DFF_PP1_/D (top)
si_timing: refined flat func fast_1p32V_m40C, worst hold   -0.092 ns, u_result.res_tdata[14]$_DFFE_PP0P_/Q (top) to res_tdata[14] (port)
si_timing: refined flat func fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 13 found
si_timing: refined fie_part shift slow_1p08V_125C, slews of 23825 nets in build/si/clock/fie_part.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_part shift slow_1p08V_125C setup 13.459 hold -0.035, under 0.00 ns: 0 setup and 5 hold endpoints MISS
si_timing: refined fie_top shift slow_1p08V_125C, slews of 41423 nets in build/si/clock/fie_top.refined.shift.slow_1p08V_125C.slews.tsv
si_timing: refined fie_top shift slow_1p08V_125C setup 0.001 hold 0.032, under 0.00 ns: 0 setup and 0 hold endpoints MET
si_timing: refined flat shift slow_1p08V_125C, endpoints under 0.0 ns, setup 0, hold 37, in build/si/clock/flat.refined.shift.slow_1p08V_125C.paths.tsv
si_timing: refined flat shift slow_1p08V_125C, worst setup   5.021 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift slow_1p08V_125C, worst hold   -0.188 ns, u_engine.g_lane[0].u_whiten.g_cordic[4].u_stage.out_x[5]$_DFF_PP0_/Q (top) to scan_out[0] (port)
si_timing: refined flat shift slow_1p08V_125C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 11 found
si_timing: refined fie_part shift fast_1p32V_m40C, slews of 23825 nets in build/si/clock/fie_part.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_part shift fast_1p32V_m40C setup 18.547 hold -0.023, under 0.00 ns: 0 setup and 18 hold endpoints MISS
si_timing: refined fie_top shift fast_1p32V_m40C, slews of 41423 nets in build/si/clock/fie_top.refined.shift.fast_1p32V_m40C.slews.tsv
si_timing: refined fie_top shift fast_1p32V_m40C setup 0.835 hold -0.004, under 0.00 ns: 0 setup and 4 hold endpoints MISS
si_timing: refined flat shift fast_1p32V_m40C, endpoints under 0.0 ns, setup 0, hold 101, in build/si/clock/flat.refined.shift.fast_1p32V_m40C.paths.tsv
si_timing: refined flat shift fast_1p32V_m40C, worst setup   6.776 ns, u_in_fifo.rd_gray_q[2]$_DFFE_PP0P_/Q (top) to u_in_fifo.u_sync_rd_ptr.gen_bit[2].meta_q$_DFF_PP0_/D (top)
si_timing: refined flat shift fast_1p32V_m40C, worst hold   -0.092 ns, u_result.res_tdata[14]$_DFFE_PP0P_/Q (top) to res_tdata[14] (port)
si_timing: refined flat shift fast_1p32V_m40C, a miss is a slack, or a budget less the outside delay, under 0.0 ns; 13 found
# failing endpoints by class: count and worst slack in ns, at the slow / fast corner
# method   class                  slow             fast
# bound    band bus         4   -0.424       0        -
# bound    partition      376   -0.145       0        -
# bound    top             19   -0.565       0        -
# bound    scan             0        -       0        -
# bound    hold          5586   -0.533    5304   -0.196
# refined  band bus         0        -       0        -
# refined  partition        0        -       0        -
# refined  top              2   -0.243       0        -
# refined  scan             0        -       0        -
# refined  hold            74   -0.188     202   -0.092
