# check_final.txt: written by make check-final (flow/common/check_floorplan.tcl on the routed databases)
check_floorplan: fie_part, build/fie_part/final.odb
CHECK PASS  cells placed                        0 unplaced of 45919                           none unplaced
CHECK PASS  final utilization                   69.9% (447515 of 640217 um2)                  at most 70%
CHECK PASS  orientation g_bank[0].u_work.u_macro  R0, FIRM                                      R0
CHECK PASS  orientation g_bank[1].u_work.u_macro  MX, FIRM                                      MX
CHECK PASS  orientation u_acc.u_macro           MX, FIRM                                      MX
CHECK PASS  orientation u_raw.u_macro           R0, FIRM                                      R0
CHECK PASS  orientation u_ref.u_macro           R0, FIRM                                      R0
CHECK PASS  pins all ports                      136 ports, 0 off                              north edge, 1484.0 to 1556.0 um
CHECK PASS  pins in a group                     0 ports without a side                        none
CHECK PASS  max routing layer                   Metal5                                        Metal5
CHECK PASS  scan chain count                    2 traced of 2 scan inputs                     2 chains
CHECK PASS  scan flops on chains                4036 on chains, 0 off, 0 twice, 0 without scan  every flop once
CHECK PASS  scan chain 0                        2018 elements, clk, 0 unlatched crossings     one clock or lockup latch
CHECK PASS  scan chain 0 end                    ends on g_fft_single.u_fft.c16_tag_pipe[1][5]$_DFF_PP0_  no synchronizer first stage
CHECK PASS  scan chain 1                        2018 elements, clk, 0 unlatched crossings     one clock or lockup latch
CHECK PASS  scan chain 1 end                    ends on coef_q[0]$_DFF_PP0_                   no synchronizer first stage
CHECK PASS  synchronizer first stages           1: {u_reset.stage_q$_DFF_PN0_}                at least one, by structure
check_floorplan: fie_part, 17 checks, 0 failed, 0 open in signoff/pending
check_floorplan: fie_top, build/fie_top/final.odb
CHECK PASS  cells placed                        0 unplaced of 83536                           none unplaced
CHECK PASS  die area                            3416.16 x 2048.76 um, 6.999 mm2               at most 7.000 mm2
CHECK PASS  die aspect                          1.667:1                                       1.5:1 to 1.7:1
CHECK PASS  orientation u_part0                 R0, FIRM                                      R0
CHECK PASS  orientation u_part1                 MY, FIRM                                      MY
CHECK PASS  orientation u_part2                 MX, FIRM                                      MX
CHECK PASS  orientation u_part3                 R180, FIRM                                    R180
CHECK PASS  fill south column                   67.4% (181130 of 268693 um2)                  at most 70%
CHECK PASS  fill north-east pocket              67.5% (126368 of 187150 um2)                  at most 70%
CHECK PASS  fill middle band                    69.7% (419778 of 602043 um2)                  at most 70%
CHECK PASS  fence result_pocket members         6423 instances, 0 outside                     at least one, all inside one box
CHECK PASS  fill fence result_pocket            67.5% (126368 of 187150 um2)                  at most 70%
CHECK PASS  fence acquisition_band members      183 instances, 0 outside                      at least one, all inside one box
CHECK PASS  fill fence acquisition_band         66.5% (4766 of 7171 um2)                      at most 70%
CHECK PASS  channel u_part0 - u_part1           300.0 um wide, 0 of 9 pieces plain, least fill 62%  plain at most 40 um
CHECK PASS  channel u_part0 - u_part2           189.0 um wide, 0 of 16 pieces plain, least fill 62%  plain at most 40 um
CHECK PASS  channel u_part1 - u_part3           189.0 um wide, 0 of 13 pieces plain, least fill 55%  plain at most 40 um
CHECK PASS  channel u_part3 - east edge         300.0 um wide, 0 of 6 pieces plain, least fill 65%  plain at most 40 um
CHECK PASS  keep-out box                        (3116.16 1748.76) (3416.16 2048.76)           300 x 300 um at the north-east corner
CHECK PASS  keep-out cells                      0 instances                                   none
CHECK PASS  keep-out obstructions               missing on: none                              every layer below TopMetal2
CHECK PASS  keep-out wires and pins             0 shapes                                      none below TopMetal2
CHECK PASS  pins acquisition                    19 ports, 0 off                               west edge, 929.9 to 1118.9 um
CHECK PASS  pins results                        35 ports, 0 off                               east edge, 1118.9 to 1748.8 um
CHECK PASS  pins clock, reset, test             26 ports, 0 off                               south edge, 1558.1 to 1858.1 um
CHECK PASS  pins in a group                     0 ports without a side                        none
CHECK PASS  max routing layer                   TopMetal1                                     TopMetal1
CHECK PASS  scan chain count                    10 traced of 10 scan inputs                   10 chains
CHECK PASS  scan flops on chains                6211 on chains, 0 off, 0 twice, 0 without scan  every flop once
CHECK PASS  scan chain 0                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 0 end                    ends on u_engine.u_win_stream.win_coef[15]$_DFF_PP0_  no synchronizer first stage
CHECK PASS  scan chain 1                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 1 end                    ends on u_engine.g_lane[0].u_whiten.r_diff_q[13]$_DFF_PP0_  no synchronizer first stage
CHECK PASS  scan chain 2                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 2 end                    ends on u_config.gen_entry[27].active_q[4]$_DFF_PP1_  no synchronizer first stage
CHECK PASS  scan chain 3                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 3 end                    ends on u_engine.u_crossbar.xin_data[44]$_DFF_PP0_  no synchronizer first stage
CHECK PASS  scan chain 4                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 4 end                    ends on u_engine.g_lane[0].u_shift_lane.part_hi[0]$_DFF_PP0_  no synchronizer first stage
CHECK PASS  scan chain 5                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 5 end                    ends on u_config.gen_entry[17].active_q[9]$_DFF_PP1_  no synchronizer first stage
CHECK PASS  scan chain 6                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 6 end                    ends on u_engine.u_frame_seq.rec_peak[12]$_DFFE_PP0P_  no synchronizer first stage
CHECK PASS  scan chain 7                        654 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 7 end                    ends on u_config.gen_entry[9].active_q[8]$_DFF_PP1_  no synchronizer first stage
CHECK PASS  scan chain 8                        650 elements, clk, 0 unlatched crossings      one clock or lockup latch
CHECK PASS  scan chain 8 end                    ends on u_result.u_fifo.gen_word[23].word_q[11]$_DFFE_PP_  no synchronizer first stage
CHECK PASS  scan chain 9                        337 elements, acq_clk, 0 unlatched crossings  one clock or lockup latch
CHECK PASS  scan chain 9 end                    ends on u_in_fifo.gen_word[8].word_q[15]$_DFF_PP0_  no synchronizer first stage
CHECK PASS  synchronizer first stages           13: {u_in_fifo.u_sync_rd_ptr.gen_bit[0].meta_q$_DFF_PP0_} {u_in_fifo.u_sync_rd_ptr.gen_bit[1].meta_q$_DFF_PP0_}  at least one, by structure
check_floorplan: fie_top, 50 checks, 0 failed, 0 open in signoff/pending
