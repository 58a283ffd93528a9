# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,337,337,0,2.044,2.090,2.256,none,5.1,u_in_fifo.wr_bin_q[3]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,3.069,3.152,3.217,none,5.1,u_config.gen_entry[16].pending_q[0]$_DFFE_PP1P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,2.958,3.277,3.393,3.021,5.1,u_part0/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,2.949,3.268,3.385,3.012,5.1,u_part1/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,2.955,3.274,3.391,3.018,5.1,u_part2/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,2.952,3.271,3.388,3.016,5.1,u_part3/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
