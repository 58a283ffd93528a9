# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,2.071,2.095,2.121,none,5.1,u_in_fifo.gen_word[7].word_q[1]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,2.841,2.912,3.032,none,5.1,u_result.frame_number_q[2]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,2.847,3.168,3.283,2.919,5.1,u_part0/u_acc.rdata[20]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,2.844,3.164,3.280,2.916,5.1,u_part1/u_acc.rdata[20]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,2.854,3.175,3.290,2.926,5.1,u_part2/u_acc.rdata[20]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,2.854,3.174,3.290,2.926,5.1,u_part3/u_acc.rdata[20]$_DFF_PP0_/CLK,PASS,extraction (final)
