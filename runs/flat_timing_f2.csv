# flat_timing_f2.csv: the table of flat run F2 (layouts of caf175c), as make flat-timing wrote it to runs/flat_timing.csv at 8038039; the budget record's 'before'
# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.276,0.797,3.905,0.000,1.892,0.095,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,3.782,2.603,3.905,0.000,2.243,1.647,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.608,0.600,3.905,0.000,0.962,0.083,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.989,0.688,3.905,0.000,1.492,0.135,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.323,0.738,3.905,0.000,1.099,0.180,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.635,2.032,3.905,0.000,3.913,1.107,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,4.639,2.018,3.905,0.000,1.981,1.505,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.019,0.692,3.905,0.000,4.402,0.159,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.266,1.501,3.905,0.000,0.911,0.835,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,4.276,0.811,3.905,0.000,1.940,0.117,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,3.910,2.463,3.905,0.000,2.102,1.497,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.388,0.567,3.905,0.000,0.962,0.072,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,4.968,0.787,3.905,0.000,1.513,0.135,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.153,0.896,3.905,0.000,1.110,0.354,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.440,2.144,3.905,0.000,4.388,1.131,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,4.615,2.040,3.905,0.000,2.004,1.526,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.010,0.619,3.905,0.000,4.409,0.104,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,3.993,0.819,3.905,0.000,1.223,0.384,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,5.413,0.672,3.905,0.000,0.538,0.070,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,4.869,1.684,3.905,0.000,1.026,0.630,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,4.363,1.535,3.905,0.000,1.915,0.989,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,4.594,1.195,3.905,0.000,1.891,0.661,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.067,0.672,3.905,0.000,0.814,0.127,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.234,1.997,3.905,0.000,4.519,0.968,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,3.865,2.717,3.905,0.000,2.720,2.173,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.029,1.026,3.905,0.000,5.567,0.400,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,3.291,1.363,3.905,0.000,2.216,0.943,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,5.359,0.757,3.905,0.000,0.583,0.094,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,4.866,1.720,3.905,0.000,1.241,0.743,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,4.412,1.520,3.905,0.000,1.871,0.834,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,4.590,1.198,3.905,0.000,1.895,0.664,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,4.858,0.783,3.905,0.000,1.234,0.231,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.608,1.937,3.905,0.000,4.356,0.929,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,3.858,2.723,3.905,0.000,2.727,2.179,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.385,0.996,3.905,0.000,5.102,0.360,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,2.179,1.034,3.905,0.000,2.609,0.413,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.303,0.209,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.361,0.252,3.905,0.000,0.637,0.025,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.199,0.883,3.905,0.000,0.828,0.603,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.804,0.202,3.905,0.000,0.345,0.023,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.537,0.227,3.905,0.000,0.585,0.048,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.698,0.222,3.905,0.000,0.430,0.061,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.314,0.676,3.905,0.000,1.719,0.403,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.508,0.660,3.905,0.000,0.678,0.491,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.038,0.222,3.905,0.000,4.108,0.048,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.355,0.498,3.905,0.000,0.348,0.287,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.310,0.260,3.905,0.000,0.746,0.035,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.223,0.849,3.905,0.000,0.800,0.566,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.749,0.201,3.905,0.000,0.348,0.018,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.521,0.242,3.905,0.000,0.600,0.035,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.682,0.272,3.905,0.000,0.390,0.116,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.280,0.733,3.905,0.000,1.680,0.433,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.490,0.677,3.905,0.000,0.695,0.507,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.039,0.195,3.905,0.000,4.111,0.028,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.249,0.289,3.905,0.000,0.465,0.148,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.774,0.209,3.905,0.000,0.197,0.014,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.572,0.565,3.905,0.000,0.414,0.255,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.357,0.542,3.905,0.000,0.708,0.333,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.445,0.438,3.905,0.000,0.685,0.211,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.656,0.229,3.905,0.000,0.286,0.031,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.149,0.678,3.905,0.000,1.784,0.369,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.231,0.910,3.905,0.000,0.945,0.732,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,2.698,0.315,3.905,0.000,4.480,0.140,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,5.994,0.488,3.905,0.000,0.811,0.353,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.754,0.217,3.905,0.000,0.213,0.051,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.557,0.582,3.905,0.000,0.495,0.264,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.398,0.508,3.905,0.000,0.673,0.305,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.443,0.432,3.905,0.000,0.687,0.210,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.583,0.261,3.905,0.000,0.428,0.074,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.320,0.670,3.905,0.000,1.689,0.370,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.226,0.915,3.905,0.000,0.950,0.737,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,2.798,0.292,3.905,0.000,4.342,0.115,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,5.564,0.357,3.905,0.000,1.063,0.160,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.423,0.065,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,46.466,0.797,25.000,0.000,1.892,0.095,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,45.972,2.603,25.000,0.000,2.243,1.647,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.798,0.599,25.000,0.000,0.962,0.083,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,47.179,0.688,25.000,0.000,1.492,0.135,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.513,0.738,25.000,0.000,1.099,0.180,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.825,2.032,25.000,0.000,3.913,1.107,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.861,0.692,25.000,0.000,27.597,0.159,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.456,1.501,25.000,0.000,0.911,0.835,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,46.466,0.811,25.000,0.000,1.940,0.117,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,46.100,2.463,25.000,0.000,2.102,1.497,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.578,0.567,25.000,0.000,0.962,0.072,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.158,0.787,25.000,0.000,1.513,0.135,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.343,0.896,25.000,0.000,1.110,0.354,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.630,2.144,25.000,0.000,4.388,1.131,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.920,0.619,25.000,0.000,27.568,0.104,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.183,0.819,25.000,0.000,1.223,0.384,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.603,0.672,25.000,0.000,0.538,0.070,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.059,1.684,25.000,0.000,1.026,0.630,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,46.553,1.535,25.000,0.000,1.916,0.989,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,46.784,1.195,25.000,0.000,1.891,0.661,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.257,0.672,25.000,0.000,0.814,0.127,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.424,1.997,25.000,0.000,4.519,0.968,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,15.241,1.026,25.000,0.000,27.244,0.400,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,45.481,1.363,25.000,0.000,2.216,0.943,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.549,0.757,25.000,0.000,0.583,0.094,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.056,1.720,25.000,0.000,1.241,0.743,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,46.602,1.520,25.000,0.000,1.871,0.834,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,46.780,1.198,25.000,0.000,1.895,0.664,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.048,0.783,25.000,0.000,1.235,0.231,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.798,1.937,25.000,0.000,4.356,0.929,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.944,0.996,25.000,0.000,27.510,0.360,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,44.369,1.034,25.000,0.000,2.609,0.413,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,4.727,0.209,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.551,0.252,25.000,0.000,0.637,0.025,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.389,0.883,25.000,0.000,0.828,0.603,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.994,0.202,25.000,0.000,0.345,0.023,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.727,0.227,25.000,0.000,0.585,0.048,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.888,0.222,25.000,0.000,0.430,0.061,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.504,0.676,25.000,0.000,1.719,0.403,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,20.775,0.222,25.000,0.000,26.197,0.048,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.545,0.498,25.000,0.000,0.348,0.287,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.500,0.260,25.000,0.000,0.746,0.035,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.413,0.849,25.000,0.000,0.800,0.566,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.939,0.201,25.000,0.000,0.348,0.018,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.711,0.242,25.000,0.000,0.600,0.035,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.872,0.272,25.000,0.000,0.390,0.116,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.470,0.733,25.000,0.000,1.680,0.433,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,20.865,0.195,25.000,0.000,26.116,0.028,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.439,0.289,25.000,0.000,0.465,0.148,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.964,0.209,25.000,0.000,0.197,0.014,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.762,0.565,25.000,0.000,0.414,0.255,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.547,0.542,25.000,0.000,0.708,0.333,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.635,0.438,25.000,0.000,0.685,0.211,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.846,0.229,25.000,0.000,0.286,0.031,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.339,0.678,25.000,0.000,1.784,0.369,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,20.968,0.315,25.000,0.000,26.012,0.140,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.184,0.488,25.000,0.000,0.811,0.353,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.944,0.217,25.000,0.000,0.213,0.051,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.747,0.582,25.000,0.000,0.495,0.264,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.588,0.508,25.000,0.000,0.673,0.305,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.633,0.432,25.000,0.000,0.687,0.210,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.773,0.261,25.000,0.000,0.428,0.074,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.510,0.670,25.000,0.000,1.689,0.370,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,20.879,0.292,25.000,0.000,26.091,0.115,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,47.754,0.357,25.000,0.000,1.063,0.160,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.692,0.065,none,none,none,none,69066,none,extraction (final)
