# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.983,0.692,1.700,0.000,0.834,0.185,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,5.053,1.556,2.200,0.000,1.375,0.880,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.339,0.821,1.600,0.000,0.784,0.361,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.732,0.739,1.600,0.000,1.014,0.257,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.461,0.641,1.300,0.000,0.535,0.163,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,0.939,1.899,5.300,0.000,4.960,1.081,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.527,1.182,1.900,0.000,0.887,0.506,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.064,0.591,4.900,0.000,4.250,0.170,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.599,1.062,3.700,0.000,0.779,0.530,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,5.092,0.689,1.700,0.000,0.728,0.187,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.555,1.071,2.200,0.000,0.999,0.474,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.316,0.889,1.600,0.000,0.805,0.409,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,4.937,0.796,1.600,0.000,0.864,0.280,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.533,0.614,1.300,0.000,0.495,0.150,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.914,1.437,5.300,0.000,3.745,0.472,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.372,1.323,1.900,0.000,1.045,0.649,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.088,0.568,4.900,0.000,4.239,0.150,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.390,1.060,3.700,0.000,1.114,0.517,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,4.975,0.700,1.700,0.000,0.908,0.195,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.349,1.257,2.200,0.000,1.063,0.507,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.344,0.893,1.600,0.000,0.948,0.404,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,5.159,0.674,1.600,0.000,0.885,0.198,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.438,0.662,1.300,0.000,0.551,0.184,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.101,1.680,5.300,0.000,4.613,0.686,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.275,1.410,1.900,0.000,1.140,0.734,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,2.010,0.626,4.900,0.000,4.339,0.213,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.203,1.389,3.700,0.000,1.314,0.717,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,4.957,0.612,1.700,0.000,0.819,0.131,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,5.454,1.110,2.200,0.000,1.155,0.618,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.342,0.896,1.600,0.000,0.951,0.407,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,5.155,0.678,1.600,0.000,0.888,0.201,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.480,0.637,1.300,0.000,0.523,0.149,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.281,1.731,5.300,0.000,4.637,0.873,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.272,1.413,1.900,0.000,1.143,0.737,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.937,0.533,4.900,0.000,4.409,0.110,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,3.572,2.150,3.700,0.000,2.628,0.796,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.353,0.226,none,none,none,none,54997,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.635,0.233,1.700,0.000,0.304,0.051,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.622,0.529,2.200,0.000,0.529,0.335,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.735,0.290,1.600,0.000,0.288,0.137,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.535,0.258,1.600,0.000,0.381,0.093,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.801,0.210,1.300,0.000,0.204,0.048,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.201,0.678,5.300,0.000,1.764,0.415,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.731,0.446,1.900,0.000,0.341,0.182,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.045,0.200,4.900,0.000,4.132,0.018,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.473,0.393,3.700,0.000,0.308,0.232,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.677,0.234,1.700,0.000,0.209,0.053,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.796,0.362,2.200,0.000,0.389,0.189,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.706,0.306,1.600,0.000,0.346,0.151,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.549,0.256,1.600,0.000,0.378,0.054,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.833,0.206,1.300,0.000,0.184,0.050,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.414,0.511,5.300,0.000,1.611,0.198,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.662,0.510,1.900,0.000,0.411,0.246,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.060,0.185,4.900,0.000,4.119,0.011,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.399,0.380,3.700,0.000,0.420,0.216,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.638,0.234,1.700,0.000,0.324,0.038,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.721,0.428,2.200,0.000,0.425,0.210,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.678,0.296,1.600,0.000,0.363,0.142,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.689,0.247,1.600,0.000,0.333,0.072,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.792,0.219,1.300,0.000,0.212,0.057,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.154,0.585,5.300,0.000,1.755,0.275,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.626,0.541,1.900,0.000,0.446,0.278,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,3.052,0.187,4.900,0.000,4.129,0.024,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.313,0.472,3.700,0.000,0.509,0.261,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.643,0.208,1.700,0.000,0.288,0.034,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.759,0.378,2.200,0.000,0.443,0.236,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.675,0.299,1.600,0.000,0.366,0.145,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.686,0.251,1.600,0.000,0.337,0.076,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.806,0.213,1.300,0.000,0.204,0.049,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.320,0.622,5.300,0.000,1.724,0.271,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.623,0.545,1.900,0.000,0.449,0.281,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,3.029,0.199,4.900,0.000,4.107,0.043,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.049,0.737,3.700,0.000,1.027,0.297,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.400,0.079,none,none,none,none,54997,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.173,0.692,1.700,0.000,0.834,0.185,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,47.243,1.556,2.200,0.000,1.375,0.880,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.529,0.821,1.600,0.000,0.785,0.361,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,46.922,0.739,1.600,0.000,1.014,0.257,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.651,0.641,1.300,0.000,0.535,0.163,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.129,1.899,5.300,0.000,4.960,1.081,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.638,0.591,28.300,0.000,27.765,0.170,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.789,1.062,3.700,0.000,0.779,0.530,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.282,0.689,1.700,0.000,0.728,0.187,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.745,1.071,2.200,0.000,0.999,0.474,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.505,0.889,1.600,0.000,0.805,0.409,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.127,0.796,1.600,0.000,0.864,0.280,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.723,0.614,1.300,0.000,0.495,0.150,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,44.104,1.437,5.300,0.000,3.745,0.472,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.829,0.568,28.300,0.000,27.579,0.150,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.580,1.060,3.700,0.000,1.114,0.517,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.165,0.700,1.700,0.000,0.908,0.195,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.539,1.257,2.200,0.000,1.063,0.507,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.534,0.893,1.600,0.000,0.948,0.404,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.349,0.674,1.600,0.000,0.885,0.198,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.627,0.662,1.300,0.000,0.551,0.184,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.291,1.680,5.300,0.000,4.613,0.686,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,14.742,0.626,28.300,0.000,27.734,0.213,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.393,1.389,3.700,0.000,1.314,0.717,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.147,0.612,1.700,0.000,0.819,0.131,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.644,1.110,2.200,0.000,1.155,0.618,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.532,0.896,1.600,0.000,0.951,0.407,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.345,0.678,1.600,0.000,0.888,0.201,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.669,0.637,1.300,0.000,0.523,0.149,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.471,1.731,5.300,0.000,4.637,0.873,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.770,0.533,28.300,0.000,27.719,0.110,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,45.762,2.150,3.700,0.000,2.628,0.796,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,5.361,0.226,none,none,none,none,69071,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.825,0.233,1.700,0.000,0.304,0.051,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.812,0.529,2.200,0.000,0.529,0.335,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.925,0.290,1.600,0.000,0.288,0.137,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.725,0.258,1.600,0.000,0.381,0.093,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.991,0.210,1.300,0.000,0.204,0.048,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.391,0.678,5.300,0.000,1.764,0.415,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,20.978,0.200,28.300,0.000,26.045,0.018,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.663,0.393,3.700,0.000,0.308,0.232,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.867,0.234,1.700,0.000,0.209,0.053,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.986,0.362,2.200,0.000,0.389,0.189,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.896,0.306,1.600,0.000,0.346,0.151,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.739,0.256,1.600,0.000,0.378,0.054,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,49.023,0.206,1.300,0.000,0.184,0.050,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.604,0.511,5.300,0.000,1.611,0.198,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.063,0.185,28.300,0.000,25.963,0.011,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.589,0.380,3.700,0.000,0.420,0.216,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.828,0.234,1.700,0.000,0.324,0.037,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.911,0.428,2.200,0.000,0.425,0.210,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.868,0.296,1.600,0.000,0.363,0.142,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.879,0.247,1.600,0.000,0.333,0.072,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.982,0.219,1.300,0.000,0.212,0.057,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.344,0.585,5.300,0.000,1.755,0.275,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.006,0.187,28.300,0.000,26.035,0.024,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.503,0.472,3.700,0.000,0.509,0.261,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.833,0.208,1.700,0.000,0.288,0.034,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.949,0.378,2.200,0.000,0.443,0.236,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.865,0.299,1.600,0.000,0.366,0.145,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.876,0.251,1.600,0.000,0.337,0.076,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.996,0.213,1.300,0.000,0.204,0.049,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.510,0.622,5.300,0.000,1.724,0.271,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.014,0.199,28.300,0.000,26.032,0.043,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.239,0.737,3.700,0.000,1.027,0.297,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.910,0.079,none,none,none,none,69071,none,extraction (final)
