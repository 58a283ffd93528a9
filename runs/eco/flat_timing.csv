# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,5.009,0.547,1.700,0.000,0.751,0.036,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,4.509,1.761,2.200,0.000,1.967,1.090,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.484,0.726,1.600,0.000,0.754,0.235,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.909,0.666,1.600,0.000,0.854,0.143,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.503,0.554,1.300,0.000,0.475,0.075,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,0.857,2.095,5.300,0.000,4.754,1.077,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.788,0.926,1.900,0.000,0.603,0.239,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.118,0.535,4.900,0.000,4.206,0.122,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.214,1.009,3.700,0.000,1.320,0.404,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,5.101,0.518,1.700,0.000,0.688,0.027,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.318,1.305,2.200,0.000,1.095,0.671,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.461,0.723,1.600,0.000,0.668,0.274,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,5.220,0.663,1.600,0.000,0.703,0.102,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.544,0.461,1.300,0.000,0.456,0.001,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.431,1.815,5.300,0.000,4.334,0.705,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.492,1.195,1.900,0.000,0.914,0.520,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.056,0.522,4.900,0.000,4.302,0.119,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.364,0.990,3.700,0.000,1.186,0.377,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,4.917,0.501,1.700,0.000,0.835,0.009,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.234,1.373,2.200,0.000,1.168,0.682,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.316,0.724,1.600,0.000,0.897,0.273,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,4.894,0.675,1.600,0.000,0.869,0.181,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.311,0.584,1.300,0.000,0.630,0.100,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.197,1.909,5.300,0.000,4.449,1.124,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.513,1.176,1.900,0.000,0.901,0.508,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.932,0.479,4.900,0.000,4.416,0.072,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.156,1.317,3.700,0.000,1.455,0.776,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,4.780,0.438,1.700,0.000,0.940,-0.037,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,4.717,1.515,2.200,0.000,1.892,0.988,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.312,0.729,1.600,0.000,0.902,0.277,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,4.890,0.681,1.600,0.000,0.873,0.187,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.533,0.580,1.300,0.000,0.501,0.054,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.252,1.797,5.300,0.000,4.435,1.003,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.628,1.073,1.900,0.000,0.772,0.392,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.986,0.491,4.900,0.000,4.359,0.082,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,4.312,1.354,3.700,0.000,1.329,0.820,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.350,0.228,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.641,0.175,1.700,0.000,0.280,-0.007,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.429,0.606,2.200,0.000,0.733,0.413,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.771,0.249,1.600,0.000,0.291,0.069,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.612,0.221,1.600,0.000,0.308,0.040,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.826,0.168,1.300,0.000,0.174,0.009,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.151,0.739,5.300,0.000,1.711,0.413,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.827,0.348,1.900,0.000,0.236,0.082,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.067,0.159,4.900,0.000,4.108,-0.011,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.331,0.357,3.700,0.000,0.499,0.168,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.672,0.168,1.700,0.000,0.257,-0.019,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.704,0.446,2.200,0.000,0.436,0.263,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.776,0.258,1.600,0.000,0.257,0.103,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.723,0.218,1.600,0.000,0.214,0.052,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.838,0.134,1.300,0.000,0.169,-0.020,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.301,0.635,5.300,0.000,1.620,0.324,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.696,0.468,1.900,0.000,0.372,0.205,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.053,0.186,4.900,0.000,4.086,0.045,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.381,0.345,3.700,0.000,0.453,0.154,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.594,0.158,1.700,0.000,0.321,-0.018,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.671,0.475,2.200,0.000,0.449,0.278,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.729,0.253,1.600,0.000,0.352,0.098,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.601,0.229,1.600,0.000,0.319,0.050,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.757,0.181,1.300,0.000,0.233,0.020,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.191,0.705,5.300,0.000,1.764,0.450,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.712,0.453,1.900,0.000,0.358,0.193,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,3.028,0.166,4.900,0.000,4.109,0.021,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.282,0.482,3.700,0.000,0.572,0.313,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.570,0.138,1.700,0.000,0.333,-0.032,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.498,0.529,2.200,0.000,0.704,0.378,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.725,0.256,1.600,0.000,0.356,0.102,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.597,0.220,1.600,0.000,0.323,0.010,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.810,0.177,1.300,0.000,0.204,0.012,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.256,0.677,5.300,0.000,1.641,0.420,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.758,0.412,1.900,0.000,0.307,0.147,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,3.047,0.174,4.900,0.000,4.088,0.027,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.356,0.478,3.700,0.000,0.507,0.313,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.343,0.092,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.199,0.547,1.700,0.000,0.751,0.036,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,46.699,1.760,2.200,0.000,1.967,1.090,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.674,0.726,1.600,0.000,0.754,0.235,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,47.099,0.666,1.600,0.000,0.854,0.143,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.693,0.554,1.300,0.000,0.475,0.075,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.047,2.095,5.300,0.000,4.754,1.077,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.768,0.535,28.300,0.000,27.738,0.122,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.404,1.009,3.700,0.000,1.320,0.404,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.291,0.518,1.700,0.000,0.688,0.027,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.508,1.305,2.200,0.000,1.095,0.671,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.651,0.723,1.600,0.000,0.668,0.274,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.410,0.663,1.600,0.000,0.703,0.102,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.734,0.461,1.300,0.000,0.456,0.001,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.621,1.815,5.300,0.000,4.334,0.705,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.997,0.522,28.300,0.000,27.523,0.119,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.554,0.990,3.700,0.000,1.186,0.377,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.107,0.501,1.700,0.000,0.835,0.009,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.423,1.373,2.200,0.000,1.168,0.682,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.506,0.724,1.600,0.000,0.897,0.273,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.084,0.675,1.600,0.000,0.869,0.181,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.501,0.584,1.300,0.000,0.630,0.099,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.387,1.909,5.300,0.000,4.449,1.124,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,14.926,0.479,28.300,0.000,27.627,0.072,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.346,1.317,3.700,0.000,1.455,0.776,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,46.970,0.438,1.700,0.000,0.940,-0.037,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,46.907,1.515,2.200,0.000,1.892,0.988,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.502,0.729,1.600,0.000,0.902,0.277,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.080,0.681,1.600,0.000,0.874,0.187,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.723,0.580,1.300,0.000,0.501,0.054,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.442,1.797,5.300,0.000,4.435,1.003,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.890,0.491,28.300,0.000,27.656,0.082,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,46.502,1.354,3.700,0.000,1.329,0.820,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,5.150,0.228,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.831,0.175,1.700,0.000,0.280,-0.007,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.619,0.606,2.200,0.000,0.733,0.413,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.961,0.249,1.600,0.000,0.291,0.069,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.802,0.221,1.600,0.000,0.308,0.040,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,49.016,0.168,1.300,0.000,0.174,0.009,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.341,0.739,5.300,0.000,1.711,0.413,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,21.001,0.159,28.300,0.000,26.064,-0.011,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.521,0.357,3.700,0.000,0.499,0.168,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.862,0.168,1.700,0.000,0.257,-0.019,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.894,0.446,2.200,0.000,0.436,0.263,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.966,0.258,1.600,0.000,0.257,0.103,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.913,0.218,1.600,0.000,0.214,0.052,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,49.028,0.134,1.300,0.000,0.169,-0.020,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.491,0.635,5.300,0.000,1.620,0.324,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.053,0.186,28.300,0.000,26.015,0.045,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.571,0.345,3.700,0.000,0.453,0.154,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.784,0.158,1.700,0.000,0.321,-0.018,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.861,0.475,2.200,0.000,0.449,0.278,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.919,0.253,1.600,0.000,0.352,0.098,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.791,0.229,1.600,0.000,0.319,0.050,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.947,0.181,1.300,0.000,0.233,0.020,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.381,0.705,5.300,0.000,1.764,0.450,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.022,0.166,28.300,0.000,26.052,0.021,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.472,0.482,3.700,0.000,0.572,0.313,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.760,0.138,1.700,0.000,0.333,-0.032,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.688,0.529,2.200,0.000,0.704,0.378,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.915,0.256,1.600,0.000,0.356,0.102,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.787,0.220,1.600,0.000,0.323,0.010,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,49.000,0.177,1.300,0.000,0.204,0.012,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.446,0.677,5.300,0.000,1.641,0.420,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.017,0.174,28.300,0.000,26.057,0.027,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.546,0.478,3.700,0.000,0.507,0.313,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.815,0.092,none,none,none,none,69066,none,extraction (final)
