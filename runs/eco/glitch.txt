# glitch.txt: written by make glitch (tests/noise/couplings.tcl, tests/noise/glitch.py)
# peak as a share of the supply; every net over 0.40, then the ten worst, at each level and corner
glitch: fie_part slow: 2574 nets, worst clknet_2_1_0__00322_ (clock) at 0.351 of the supply, 0 over 0.400
glitch: PASS, fie_part slow: every net under 0.400 of the supply
glitch: fie_part fast: 2574 nets, worst clknet_2_1_0__00322_ (clock) at 0.374 of the supply, 0 over 0.400
glitch: PASS, fie_part fast: every net under 0.400 of the supply
glitch: fie_top slow: 4242 nets, worst _28260__tie_123_net (reset) at 0.329 of the supply, 0 over 0.400
glitch: PASS, fie_top slow: every net under 0.400 of the supply
glitch: fie_top fast: 4242 nets, worst xtalk_net12576 (reset) at 0.335 of the supply, 0 over 0.400
glitch: PASS, fie_top fast: every net under 0.400 of the supply
# fie_part slow_1p08V_125C
# glitch: written by tests/noise/glitch.py, fie_part slow
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
clknet_2_1_0__00322_	clock	clkbuf_2_1_0__00322_/X/sg13g2_buf_8	65.9	51.8	569	0.351	ok
_15440__tie_548_net	reset	_15440__tie_548/L_HI/sg13g2_tiehi	65.8	28.0	249	0.341	ok
_15440__tie_319_net	reset	_15440__tie_319/L_HI/sg13g2_tiehi	69.5	29.8	287	0.334	ok
_01890__tree71	reset	_01890__tree70/X/sg13g2_buf_1	70.4	32.1	361	0.334	ok
_15440__tie_519_net	reset	_15440__tie_519/L_HI/sg13g2_tiehi	67.9	29.0	221	0.328	ok
_01890__tree_root294	reset	_01890__tree_root293/X/sg13g2_buf_1	40.1	21.2	384	0.322	ok
_01890__tree225	reset	_01890__tree224/X/sg13g2_buf_8	113.7	71.2	596	0.320	ok
_01890__tree159	reset	_01890__tree158/X/sg13g2_buf_8	104.8	67.6	535	0.318	ok
_01890__tree287	reset	_01890__tree286/X/sg13g2_buf_4	64.7	39.8	306	0.314	ok
_15440__tie_525_net	reset	_15440__tie_525/L_HI/sg13g2_tiehi	67.6	28.6	223	0.312	ok
# fie_part fast_1p32V_m40C
# glitch: written by tests/noise/glitch.py, fie_part fast
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
clknet_2_1_0__00322_	clock	clkbuf_2_1_0__00322_/X/sg13g2_buf_8	54.3	40.7	569	0.374	ok
net4674	reset	load_slew4788/X/sg13g2_buf_16	117.6	74.8	1239	0.332	ok
_01890__tree159	reset	_01890__tree158/X/sg13g2_buf_8	92.0	53.1	535	0.330	ok
clknet_16_1_0_clk	clock	clkbuf_16_1_0_clk/X/sg13g2_buf_8	59.3	42.0	368	0.328	ok
_01890__tree225	reset	_01890__tree224/X/sg13g2_buf_8	98.7	56.0	596	0.324	ok
_01890__tree133	reset	_01890__tree132/X/sg13g2_buf_8	107.1	71.2	556	0.319	ok
_01890__tree89	reset	_01890__tree88/X/sg13g2_buf_8	92.8	50.5	487	0.313	ok
xtalk_net4633	reset	xtalk_buf4747/X/sg13g2_buf_8	88.9	76.1	981	0.310	ok
_01890__tree139	reset	_01890__tree138/X/sg13g2_buf_8	79.7	47.3	378	0.306	ok
_01890__tree137	reset	_01890__tree136/X/sg13g2_buf_8	86.2	55.1	464	0.301	ok
# fie_top slow_1p08V_125C
# glitch: written by tests/noise/glitch.py, fie_top slow
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
_28260__tie_123_net	reset	_28260__tie_123/L_HI/sg13g2_tiehi	82.4	32.7	234	0.329	ok
_02315__tree2030	reset	_02315__tree2029/X/sg13g2_buf_1	59.6	25.5	241	0.326	ok
net11374	scan_enable	load_slew11443/X/sg13g2_buf_1	195.4	158.3	883	0.320	ok
net4831	scan_enable	rebuffer4830/X/sg13g2_buf_1	75.8	47.9	334	0.316	ok
_02315__tree614	reset	_02315__tree613/X/sg13g2_buf_1	62.6	25.4	223	0.313	ok
_02315__tree2210	reset	_02315__tree2209/X/sg13g2_buf_1	48.0	22.4	278	0.312	ok
xtalk_net12535	scan_enable	xtalk_buf12604/X/sg13g2_buf_8	64.1	47.8	385	0.311	ok
xtalk_net12576	reset	xtalk_buf12645/X/sg13g2_buf_8	80.5	51.4	625	0.308	ok
_02315__tree2176	reset	_02315__tree2175/X/sg13g2_buf_8	74.6	53.1	557	0.306	ok
_02315__tree584	reset	_02315__tree583/X/sg13g2_buf_1	59.6	28.2	292	0.305	ok
# fie_top fast_1p32V_m40C
# glitch: written by tests/noise/glitch.py, fie_top fast
net	class	driver	total_ff	coupled_ff	path_ohm	peak	verdict
xtalk_net12576	reset	xtalk_buf12645/X/sg13g2_buf_8	67.5	40.4	625	0.335	ok
_02315__tree2176	reset	_02315__tree2175/X/sg13g2_buf_8	64.9	41.7	557	0.331	ok
clk_partitions8853	clock	clk_partitions8856/X/sg13g2_buf_16	119.8	69.0	363	0.329	ok
clknet_4_0_0_acq_clk	clock	clkbuf_4_0_0_acq_clk/X/sg13g2_buf_16	58.2	32.5	320	0.327	ok
net4844	reset	rebuffer4843/X/sg13g2_buf_8	47.0	30.3	430	0.320	ok
xtalk_net12567	reset	xtalk_buf12636/X/sg13g2_buf_8	55.7	41.6	564	0.317	ok
xtalk_net12535	scan_enable	xtalk_buf12604/X/sg13g2_buf_8	54.1	37.6	385	0.310	ok
xtalk_net12509	reset	xtalk_buf12578/X/sg13g2_buf_8	54.7	39.3	655	0.310	ok
_02315__tree2322	reset	_02315__tree2321/X/sg13g2_buf_8	73.9	35.0	571	0.307	ok
_02315__tree996	reset	_02315__tree995/X/sg13g2_buf_8	86.6	49.7	459	0.303	ok
