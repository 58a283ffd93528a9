# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,2.031,2.061,2.118,none,5.1,u_in_fifo.gen_word[3].word_q[1]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,3.204,3.322,3.412,none,5.1,u_result.in_rec_peak[0]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,3.194,3.520,3.702,3.295,5.1,u_part0/g_bank[0].u_work.rdata[2]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,3.190,3.515,3.698,3.290,5.1,u_part1/g_bank[0].u_work.rdata[2]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,3.192,3.518,3.701,3.293,5.1,u_part2/g_bank[0].u_work.rdata[2]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,3.189,3.515,3.697,3.289,5.1,u_part3/g_bank[0].u_work.rdata[2]$_DFF_PP0_/CLK,PASS,extraction (final)
