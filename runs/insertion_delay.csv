# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,2.097,2.116,2.140,none,5.1,u_in_fifo.gen_word[9].word_q[9]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,6900,6900,0,3.102,3.226,3.471,none,5.1,u_result.u_fifo.gen_word[4].word_q[17]$_DFFE_PP_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,5369,5362,7,2.918,3.277,3.387,3.040,5.1,u_part0/u_work_agen.fft_count[8]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,5369,5362,7,2.913,3.272,3.382,3.035,5.1,u_part1/u_work_agen.fft_count[8]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,5369,5362,7,2.958,3.318,3.427,3.081,5.1,u_part2/u_work_agen.fft_count[8]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,5369,5362,7,2.955,3.314,3.424,3.077,5.1,u_part3/u_work_agen.fft_count[8]$_DFFE_PP0P_/CLK,PASS,extraction (final)
