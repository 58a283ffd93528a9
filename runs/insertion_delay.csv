# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,1.976,1.997,2.077,none,5.1,u_in_fifo.gen_word[2].word_q[15]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,3.101,3.200,3.284,none,5.1,u_engine.u_crossbar.rd_data[13]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,2.951,3.271,3.473,3.084,5.1,u_part0/u_acc.rdata[8]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,2.942,3.262,3.464,3.075,5.1,u_part1/u_acc.rdata[8]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,2.948,3.268,3.470,3.081,5.1,u_part2/u_acc.rdata[8]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,2.944,3.263,3.465,3.076,5.1,u_part3/u_acc.rdata[8]$_DFF_PP0_/CLK,PASS,extraction (final)
