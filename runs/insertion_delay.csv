# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,2.201,2.213,2.230,none,5.1,u_in_fifo.gen_word[2].word_q[11]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,2.898,2.975,3.065,none,5.1,u_engine.u_fit_x.vm_q[10]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,2.532,2.832,2.981,2.593,5.1,u_part0/u_ref.rdata[0]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,2.531,2.830,2.980,2.592,5.1,u_part1/u_ref.rdata[0]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,2.539,2.839,2.989,2.600,5.1,u_part2/u_ref.rdata[0]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,2.540,2.840,2.990,2.601,5.1,u_part3/u_ref.rdata[0]$_DFF_PP0_/CLK,PASS,extraction (final)
