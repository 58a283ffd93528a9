# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)
mode,corner,instance,clock,sinks,flops,srams,min_ns,mean_ns,max_ns,sram_max_ns,limit_ns,worst_sink,verdict,top_parasitics
func,slow_1p08V_125C,top,acq_clk,335,335,0,2.242,2.262,2.298,none,5.1,u_in_fifo.gen_word[4].word_q[9]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,top,clk,5874,5874,0,3.300,3.386,3.459,none,5.1,u_config.gen_entry[12].active_q[4]$_DFF_PP1_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part0,clk,4043,4036,7,3.175,3.526,3.688,3.309,5.1,u_part0/u_ref.rdata[4]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part1,clk,4043,4036,7,3.166,3.518,3.680,3.301,5.1,u_part1/u_ref.rdata[4]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part2,clk,4043,4036,7,3.172,3.524,3.686,3.307,5.1,u_part2/u_ref.rdata[4]$_DFF_PP0_/CLK,PASS,extraction (final)
func,slow_1p08V_125C,u_part3,clk,4043,4036,7,3.169,3.521,3.683,3.304,5.1,u_part3/u_ref.rdata[4]$_DFF_PP0_/CLK,PASS,extraction (final)
