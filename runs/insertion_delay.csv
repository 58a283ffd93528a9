# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,2.069,2.089,2.154,none,5.1,u_in_fifo.gen_word[2].word_q[2]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,3.397,3.494,3.597,none,5.1,u_result.u_fifo.gen_word[15].word_q[5]$_DFFE_PP_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,3.174,3.544,3.669,3.333,5.1,u_part0/xout_data[31]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,3.168,3.538,3.662,3.327,5.1,u_part1/xout_data[31]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,3.169,3.539,3.664,3.328,5.1,u_part2/xout_data[31]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,3.166,3.536,3.661,3.325,5.1,u_part3/xout_data[31]$_DFFE_PP0P_/CLK,PASS,extraction (final)
