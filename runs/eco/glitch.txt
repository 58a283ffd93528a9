# glitch.txt: written by make glitch (tests/noise/couplings.tcl, tests/noise/glitch.py)
# peak as a share of the supply; every net over 0.40, then the ten worst, at each level and corner
glitch: fie_part slow: 2555 nets, worst xtalk_net4628 (reset) at 0.350 of the supply, 0 over 0.400
glitch: PASS, fie_part slow: every net under 0.400 of the supply
glitch: fie_part fast: 2555 nets, worst xtalk_net4614 (reset) at 0.384 of the supply, 0 over 0.400
glitch: PASS, fie_part fast: every net under 0.400 of the supply
glitch: fie_top slow: 4151 nets, worst _02272__tree678 (reset) at 0.359 of the supply, 0 over 0.400
glitch: PASS, fie_top slow: every net under 0.400 of the supply
glitch: fie_top fast: 4151 nets, worst clk_partitions_port8696 (clock) at 0.369 of the supply, 0 over 0.400
glitch: PASS, fie_top fast: every net under 0.400 of the supply
# fie_part slow_1p08V_125C
# glitch: written by tests/noise/glitch.py, fie_part slow
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
xtalk_net4628	reset	xtalk_buf4742/X/sg13g2_buf_8	45.9	33.6	248	0.350	ok
_01890__tree113	reset	_01890__tree112/X/sg13g2_buf_1	89.5	45.6	475	0.349	ok
_01890__tree45	reset	_01890__tree44/X/sg13g2_buf_1	62.4	29.3	187	0.347	ok
_01890__tree263	reset	_01890__tree262/X/sg13g2_buf_1	49.8	25.6	248	0.346	ok
_01890__tree145	reset	_01890__tree144/X/sg13g2_buf_1	77.2	36.5	238	0.344	ok
_15440__tie_318_net	reset	_15440__tie_318/L_HI/sg13g2_tiehi	63.9	29.8	230	0.343	ok
_15440__tie_548_net	reset	_15440__tie_548/L_HI/sg13g2_tiehi	65.8	28.1	249	0.341	ok
_01890__tree99	reset	_01890__tree98/X/sg13g2_buf_1	69.5	33.6	298	0.337	ok
_01890__tree155	reset	_01890__tree154/X/sg13g2_buf_4	113.1	77.9	592	0.336	ok
_15440__tie_319_net	reset	_15440__tie_319/L_HI/sg13g2_tiehi	69.5	29.8	287	0.335	ok
# fie_part fast_1p32V_m40C
# glitch: written by tests/noise/glitch.py, fie_part fast
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
xtalk_net4614	reset	xtalk_buf4728/X/sg13g2_buf_8	89.5	65.2	847	0.384	ok
xtalk_net4628	reset	xtalk_buf4742/X/sg13g2_buf_8	39.0	26.4	248	0.350	ok
_01890__tree155	reset	_01890__tree154/X/sg13g2_buf_4	98.5	61.2	592	0.337	ok
_01890__tree291	reset	_01890__tree290/X/sg13g2_buf_8	73.1	49.0	459	0.330	ok
_01890__tree159	reset	_01890__tree158/X/sg13g2_buf_8	87.1	44.8	446	0.328	ok
_01890__tree23	reset	_01890__tree22/X/sg13g2_buf_16	89.5	48.9	627	0.328	ok
clknet_16_1_0_clk	clock	clkbuf_16_1_0_clk/X/sg13g2_buf_8	59.4	41.9	356	0.320	ok
xtalk_net4636	reset	xtalk_buf4750/X/sg13g2_buf_8	70.1	42.0	422	0.319	ok
_01890__tree133	reset	_01890__tree132/X/sg13g2_buf_4	95.7	56.4	510	0.319	ok
_01890__tree225	reset	_01890__tree224/X/sg13g2_buf_4	109.4	49.7	563	0.311	ok
# fie_top slow_1p08V_125C
# glitch: written by tests/noise/glitch.py, fie_top slow
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
_02272__tree678	reset	_02272__tree677/X/sg13g2_buf_4	67.5	40.5	391	0.359	ok
_02272__tree2306	reset	_02272__tree2305/X/sg13g2_buf_4	80.6	47.7	550	0.354	ok
_02272__tree2322	reset	_02272__tree2321/X/sg13g2_buf_2	72.9	37.3	460	0.352	ok
net9491	reset	rebuffer9623/Y/sg13g2_inv_8	48.3	38.1	363	0.350	ok
_02272__tree2310	reset	_02272__tree2309/X/sg13g2_buf_2	62.0	39.4	201	0.349	ok
_02272__tree2032	reset	_02272__tree2031/X/sg13g2_buf_2	90.4	54.3	365	0.348	ok
_02272__tree2034	reset	_02272__tree2033/X/sg13g2_buf_2	71.4	39.8	368	0.347	ok
_02272__tree2318	reset	_02272__tree2317/X/sg13g2_buf_4	70.1	45.9	372	0.344	ok
_02272__tree_root2341	reset	_02272__tree_root2340/X/sg13g2_buf_1	64.2	29.4	275	0.343	ok
_02272__tree2142	reset	_02272__tree2141/X/sg13g2_buf_1	57.9	24.9	515	0.339	ok
# fie_top fast_1p32V_m40C
# glitch: written by tests/noise/glitch.py, fie_top fast
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
clk_partitions_port8696	clock	clk_partitions_port8700/X/sg13g2_buf_16	135.6	84.5	354	0.369	ok
net9491	reset	rebuffer9623/Y/sg13g2_inv_8	41.3	29.9	363	0.362	ok
_02272__tree2306	reset	_02272__tree2305/X/sg13g2_buf_4	69.6	37.5	550	0.348	ok
_02280__tree2472	reset	_02280__tree2471/X/sg13g2_buf_16	55.2	30.0	874	0.345	ok
xtalk_net12070	reset	xtalk_buf12202/X/sg13g2_buf_8	55.3	37.6	586	0.343	ok
_02272__tree2304	reset	_02272__tree2303/X/sg13g2_buf_8	76.5	43.7	463	0.341	ok
_02280__tree_root2485	reset	_02280__tree_root2484/X/sg13g2_buf_16	65.3	31.5	501	0.341	ok
net4842	reset	rebuffer4841/X/sg13g2_buf_8	35.9	23.1	271	0.340	ok
_02272__tree678	reset	_02272__tree677/X/sg13g2_buf_4	59.4	31.8	391	0.338	ok
xtalk_net12012	reset	xtalk_buf12144/X/sg13g2_buf_8	42.7	24.8	261	0.337	ok
