# glitch.txt: written by make glitch (tests/noise/couplings.tcl, tests/noise/glitch.py)
# peak as a share of the supply; every net over 0.40, then the ten worst, at each level and corner
glitch: fie_part slow: 2553 nets, worst net4653 (reset) at 0.355 of the supply, 0 over 0.400
glitch: PASS, fie_part slow: every net under 0.400 of the supply
glitch: fie_part fast: 2553 nets, worst net4653 (reset) at 0.383 of the supply, 0 over 0.400
glitch: PASS, fie_part fast: every net under 0.400 of the supply
glitch: fie_top slow: 4134 nets, worst _02280__tree2472 (reset) at 0.367 of the supply, 0 over 0.400
glitch: PASS, fie_top slow: every net under 0.400 of the supply
glitch: fie_top fast: 4134 nets, worst xtalk_net12097 (reset) at 0.434 of the supply, 1 over 0.400
glitch: FAIL, fie_top fast: 1 nets over 0.400 of the supply
# fie_part slow_1p08V_125C
# glitch: written by tests/noise/glitch.py, fie_part slow
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
net4653	reset	load_slew4767/X/sg13g2_buf_8	77.3	56.6	844	0.355	ok
_15440__tie_548_net	reset	_15440__tie_548/L_HI/sg13g2_tiehi	65.8	28.0	249	0.341	ok
_01890__tree17	reset	_01890__tree16/X/sg13g2_buf_16	142.6	91.6	1010	0.338	ok
_15440__tie_319_net	reset	_15440__tie_319/L_HI/sg13g2_tiehi	69.5	29.8	287	0.334	ok
_01890__tree71	reset	_01890__tree70/X/sg13g2_buf_1	70.4	32.1	361	0.334	ok
_01890__tree261	reset	_01890__tree260/X/sg13g2_buf_16	192.8	127.4	822	0.332	ok
clknet_2_1_0__00322_	clock	clkbuf_2_1_0__00322_/X/sg13g2_buf_8	63.5	49.9	566	0.332	ok
_01890__tree225	reset	_01890__tree224/X/sg13g2_buf_16	127.4	72.6	811	0.331	ok
_15440__tie_519_net	reset	_15440__tie_519/L_HI/sg13g2_tiehi	68.0	29.1	221	0.329	ok
xtalk_net4634	reset	xtalk_buf4748/X/sg13g2_buf_8	69.5	46.9	1089	0.325	ok
# fie_part fast_1p32V_m40C
# glitch: written by tests/noise/glitch.py, fie_part fast
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
net4653	reset	load_slew4767/X/sg13g2_buf_8	65.3	44.5	844	0.383	ok
_01890__tree17	reset	_01890__tree16/X/sg13g2_buf_16	121.7	72.0	1010	0.378	ok
_01890__tree261	reset	_01890__tree260/X/sg13g2_buf_16	167.0	100.1	822	0.371	ok
clknet_2_1_0__00322_	clock	clkbuf_2_1_0__00322_/X/sg13g2_buf_8	52.5	39.2	566	0.355	ok
xtalk_net4634	reset	xtalk_buf4748/X/sg13g2_buf_8	57.5	36.9	1089	0.354	ok
_01890__tree225	reset	_01890__tree224/X/sg13g2_buf_16	111.4	57.1	811	0.352	ok
xtalk_net4629	reset	xtalk_buf4743/X/sg13g2_buf_16	52.0	38.1	455	0.348	ok
xtalk_net4645	reset	xtalk_buf4759/X/sg13g2_buf_16	77.8	48.4	669	0.346	ok
net4673	reset	load_slew4787/X/sg13g2_buf_8	60.6	43.6	507	0.339	ok
xtalk_net4642	reset	xtalk_buf4756/X/sg13g2_buf_8	50.8	34.5	750	0.338	ok
# fie_top slow_1p08V_125C
# glitch: written by tests/noise/glitch.py, fie_top slow
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
_02280__tree2472	reset	_02280__tree2471/X/sg13g2_buf_16	79.1	47.9	1058	0.367	ok
xtalk_net12097	reset	xtalk_buf12229/X/sg13g2_buf_16	75.6	58.3	895	0.367	ok
_02272__tree1270	reset	_02272__tree1269/X/sg13g2_buf_16	96.9	60.1	1207	0.346	ok
_02272__tree1884	reset	_02272__tree1883/X/sg13g2_buf_1	56.2	24.4	222	0.337	ok
_02272__tree2180	reset	_02272__tree2179/X/sg13g2_buf_1	48.3	21.3	286	0.335	ok
xtalk_net12014	scan_enable	xtalk_buf12146/X/sg13g2_buf_8	143.3	111.9	526	0.334	ok
clk_partitions_port8696	clock	clk_partitions_port8700/X/sg13g2_buf_16	165.3	107.8	354	0.332	ok
xtalk_net12051	reset	xtalk_buf12183/X/sg13g2_buf_8	78.4	45.3	865	0.332	ok
xtalk_net12095	reset	xtalk_buf12227/X/sg13g2_buf_8	68.8	42.5	869	0.331	ok
xtalk_net12034	reset	xtalk_buf12166/X/sg13g2_buf_16	64.4	46.4	642	0.329	ok
# fie_top fast_1p32V_m40C
# glitch: written by tests/noise/glitch.py, fie_top fast
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
xtalk_net12097	reset	xtalk_buf12229/X/sg13g2_buf_16	62.4	45.8	895	0.434	OVER
_02280__tree2472	reset	_02280__tree2471/X/sg13g2_buf_16	68.9	37.6	1058	0.395	ok
xtalk_net12092	reset	xtalk_buf12224/X/sg13g2_buf_16	67.8	46.3	811	0.388	ok
_02272__tree1270	reset	_02272__tree1269/X/sg13g2_buf_16	84.2	47.3	1207	0.385	ok
xtalk_net12034	reset	xtalk_buf12166/X/sg13g2_buf_16	53.8	36.4	642	0.383	ok
xtalk_net12089	reset	xtalk_buf12221/X/sg13g2_buf_16	62.7	39.1	1169	0.374	ok
clk_partitions_port8696	clock	clk_partitions_port8700/X/sg13g2_buf_16	135.8	84.7	354	0.370	ok
xtalk_net12095	reset	xtalk_buf12227/X/sg13g2_buf_8	57.0	33.4	869	0.367	ok
_02272__tree2208	reset	_02272__tree2207/X/sg13g2_buf_16	89.9	49.9	847	0.351	ok
xtalk_net12026	reset	xtalk_buf12158/X/sg13g2_buf_16	96.4	51.4	625	0.345	ok
