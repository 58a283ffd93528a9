name,figure,value
fie_part,bench_cycles,80461
fie_part,bench_frame_cycles,16119
fie_part,cell_area_um2,445098
fie_part,core_area_um2,1.43705e+06
fie_part,die_area_um2,1.44883e+06
fie_part,excepted_endpoints,0
fie_part,exceptions,3
fie_part,hold_slack_ns,0.09154
fie_part,period_ns,7.81
fie_part,power_mw,22.079
fie_part,setup_slack_ns,0.352728
fie_part,synth_cells,19157
fie_part,timed_endpoints,22782
fie_part,wire_length_um,1.45924e+06
fie_part-eco,bench_cycles,80461
fie_part-eco,bench_frame_cycles,16119
fie_part-eco,cell_area_um2,447515
fie_part-eco,core_area_um2,1.43705e+06
fie_part-eco,die_area_um2,1.44883e+06
fie_part-eco,excepted_endpoints,0
fie_part-eco,exceptions,3
fie_part-eco,hold_slack_ns,0.091516
fie_part-eco,period_ns,7.81
fie_part-eco,power_mw,22.0897
fie_part-eco,setup_slack_ns,0.354455
fie_part-eco,synth_cells,19157
fie_part-eco,timed_endpoints,22782
fie_part-eco,wire_length_um,1.46024e+06
fie_top,bench_cycles,80461
fie_top,bench_frame_cycles,16119
fie_top,cell_area_um2,724020
fie_top,core_area_um2,6.97111e+06
fie_top,die_area_um2,6.99889e+06
fie_top,excepted_endpoints,132
fie_top,exceptions,18
fie_top,hold_slack_ns,0.149762
fie_top,max_delays_ns,7.81
fie_top,period_ns,7.81
fie_top,power_mw,130.259
fie_top,setup_slack_ns,0.371923
fie_top,synth_cells,32436
fie_top,timed_endpoints,37092
fie_top,wire_length_um,2.20853e+06
fie_top-eco,bench_cycles,80461
fie_top-eco,bench_frame_cycles,16119
fie_top-eco,cell_area_um2,727275
fie_top-eco,core_area_um2,6.97111e+06
fie_top-eco,die_area_um2,6.99889e+06
fie_top-eco,excepted_endpoints,132
fie_top-eco,exceptions,18
fie_top-eco,hold_slack_ns,0.137291
fie_top-eco,max_delays_ns,7.81
fie_top-eco,period_ns,7.81
fie_top-eco,power_mw,130.345
fie_top-eco,setup_slack_ns,0.368935
fie_top-eco,synth_cells,32436
fie_top-eco,timed_endpoints,37092
fie_top-eco,wire_length_um,2.22336e+06
