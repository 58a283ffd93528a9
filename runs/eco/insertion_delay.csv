# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,1.976,2.036,2.297,none,5.1,u_in_fifo.wr_gray_q[4]$_DFFE_PP0P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,3.055,3.155,3.239,none,5.1,u_engine.u_crossbar.rd_data[13]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,3.066,3.386,3.500,3.129,5.1,u_part0/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,3.057,3.376,3.491,3.119,5.1,u_part1/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,3.063,3.382,3.497,3.125,5.1,u_part2/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,3.059,3.378,3.492,3.121,5.1,u_part3/u_work_agen.fft_lo_q[1]$_DFF_P_/CLK,PASS,extraction (final)
