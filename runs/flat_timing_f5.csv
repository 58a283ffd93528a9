# flat_timing_f5.csv: run F5 of make flat-timing (flow/fie_top/flat_timing.tcl), the routed layouts of release 1.1 built with the budgets of F4
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.927,0.860,1.800,0.000,1.064,0.230,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,5.060,1.346,2.300,0.000,1.621,0.862,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.233,0.893,1.600,0.000,0.781,0.303,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.995,0.887,1.700,0.000,1.016,0.214,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.422,0.869,1.400,0.000,0.621,0.246,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.717,1.738,5.100,0.000,3.850,0.823,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.284,1.406,1.700,0.000,1.004,0.612,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,1.856,0.825,5.200,0.000,4.360,0.006,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.946,1.091,4.400,0.000,1.018,0.188,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,4.953,0.845,1.800,0.000,0.998,0.216,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.739,0.929,2.300,0.000,0.952,0.489,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.210,1.161,1.600,0.000,0.804,0.397,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,5.178,1.066,1.700,0.000,0.897,0.263,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.450,0.813,1.400,0.000,0.615,0.212,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.205,1.527,5.100,0.000,4.507,0.524,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.266,1.424,1.700,0.000,1.022,0.629,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,1.826,0.883,5.200,0.000,4.381,0.136,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.292,1.486,4.400,0.000,1.795,0.314,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,5.042,0.806,1.800,0.000,1.132,0.187,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.598,1.035,2.300,0.000,1.004,0.516,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.085,1.046,1.600,0.000,1.033,0.506,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,4.997,1.143,1.700,0.000,1.015,0.439,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.291,0.871,1.400,0.000,0.727,0.249,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.309,1.631,5.100,0.000,4.741,0.934,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.030,1.637,1.700,0.000,1.324,0.901,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.808,0.877,5.200,0.000,4.394,0.125,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.420,1.782,4.400,0.000,1.642,0.674,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,5.036,0.756,1.800,0.000,0.961,0.147,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,5.263,1.112,2.300,0.000,1.552,0.770,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.081,1.049,1.600,0.000,1.037,0.509,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,4.998,1.090,1.700,0.000,1.083,0.194,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.269,0.868,1.400,0.000,0.755,0.248,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.317,1.818,5.100,0.000,4.444,0.819,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.026,1.640,1.700,0.000,1.327,0.904,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.817,0.869,5.200,0.000,4.387,0.119,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,2.368,1.635,4.400,0.000,3.191,0.758,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.278,0.216,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.623,0.259,1.800,0.000,0.383,0.061,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.615,0.459,2.300,0.000,0.625,0.336,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.664,0.276,1.600,0.000,0.330,0.089,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.639,0.271,1.700,0.000,0.364,0.059,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.736,0.275,1.400,0.000,0.222,0.072,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.341,0.654,5.100,0.000,1.661,0.358,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.674,0.496,1.700,0.000,0.357,0.195,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,2.956,0.240,5.200,0.000,4.040,0.039,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.564,0.362,4.400,0.000,0.414,0.102,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.643,0.247,1.800,0.000,0.345,0.050,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.853,0.317,2.300,0.000,0.378,0.206,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.643,0.373,1.600,0.000,0.363,0.130,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.635,0.347,1.700,0.000,0.336,0.076,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.756,0.245,1.400,0.000,0.210,0.051,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.256,0.556,5.100,0.000,1.659,0.230,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.660,0.511,1.700,0.000,0.372,0.209,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,2.907,0.255,5.200,0.000,4.098,0.051,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.340,0.478,4.400,0.000,0.673,0.138,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.579,0.240,1.800,0.000,0.407,0.045,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.799,0.357,2.300,0.000,0.420,0.226,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.622,0.338,1.600,0.000,0.377,0.166,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.618,0.348,1.700,0.000,0.372,0.076,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.698,0.282,1.400,0.000,0.253,0.078,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.261,0.612,5.100,0.000,1.764,0.383,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.578,0.583,1.700,0.000,0.475,0.302,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,2.921,0.241,5.200,0.000,4.083,0.035,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.365,0.601,4.400,0.000,0.641,0.281,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.599,0.229,1.800,0.000,0.390,0.032,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.682,0.385,2.300,0.000,0.598,0.305,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.619,0.341,1.600,0.000,0.380,0.169,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.615,0.308,1.700,0.000,0.376,0.045,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.686,0.285,1.400,0.000,0.266,0.067,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.245,0.656,5.100,0.000,1.688,0.278,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.575,0.587,1.700,0.000,0.478,0.305,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,2.914,0.237,5.200,0.000,4.091,0.033,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,5.609,0.559,4.400,0.000,1.284,0.279,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.319,0.056,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.117,0.860,1.800,0.000,1.064,0.230,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,47.250,1.346,2.300,0.000,1.621,0.862,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.423,0.893,1.600,0.000,0.781,0.303,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,47.185,0.887,1.700,0.000,1.016,0.214,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.612,0.869,1.400,0.000,0.621,0.246,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.907,1.738,5.100,0.000,3.850,0.823,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,18.187,0.825,28.100,0.000,27.393,0.006,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,47.136,1.091,4.400,0.000,1.018,0.188,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.143,0.845,1.800,0.000,0.998,0.216,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.929,0.929,2.300,0.000,0.952,0.489,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.400,1.161,1.600,0.000,0.804,0.397,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.368,1.066,1.700,0.000,0.897,0.263,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.640,0.813,1.400,0.000,0.615,0.214,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.395,1.527,5.100,0.000,4.507,0.524,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,17.775,0.883,28.100,0.000,27.780,0.136,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.482,1.486,4.400,0.000,1.795,0.314,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.232,0.806,1.800,0.000,1.132,0.187,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.788,1.035,2.300,0.000,1.004,0.516,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.275,1.046,1.600,0.000,1.033,0.506,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.187,1.143,1.700,0.000,1.015,0.439,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.481,0.871,1.400,0.000,0.727,0.249,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.499,1.631,5.100,0.000,4.741,0.934,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,18.219,0.877,28.100,0.000,27.390,0.125,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.610,1.782,4.400,0.000,1.642,0.674,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.226,0.756,1.800,0.000,0.961,0.147,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.453,1.112,2.300,0.000,1.552,0.770,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.271,1.049,1.600,0.000,1.037,0.509,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.188,1.090,1.700,0.000,1.083,0.194,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.458,0.867,1.400,0.000,0.755,0.247,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.507,1.818,5.100,0.000,4.444,0.819,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,18.144,0.869,28.100,0.000,27.447,0.119,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,44.558,1.635,4.400,0.000,3.191,0.758,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,4.925,0.216,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.813,0.259,1.800,0.000,0.383,0.061,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.805,0.459,2.300,0.000,0.625,0.336,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.854,0.276,1.600,0.000,0.330,0.089,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.829,0.271,1.700,0.000,0.364,0.059,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.926,0.275,1.400,0.000,0.222,0.072,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.531,0.654,5.100,0.000,1.661,0.358,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,22.063,0.240,28.100,0.000,25.950,0.039,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.754,0.362,4.400,0.000,0.414,0.102,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.833,0.247,1.800,0.000,0.345,0.050,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,49.043,0.317,2.300,0.000,0.378,0.206,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.833,0.373,1.600,0.000,0.363,0.130,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.825,0.347,1.700,0.000,0.336,0.076,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.946,0.245,1.400,0.000,0.210,0.051,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.446,0.556,5.100,0.000,1.659,0.230,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.818,0.255,28.100,0.000,26.190,0.051,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.530,0.478,4.400,0.000,0.673,0.138,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.769,0.240,1.800,0.000,0.407,0.045,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.989,0.357,2.300,0.000,0.420,0.226,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.812,0.338,1.600,0.000,0.377,0.166,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.808,0.348,1.700,0.000,0.372,0.076,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.888,0.282,1.400,0.000,0.253,0.078,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.451,0.612,5.100,0.000,1.764,0.383,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,22.037,0.241,28.100,0.000,25.985,0.035,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.555,0.601,4.400,0.000,0.641,0.281,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.789,0.229,1.800,0.000,0.390,0.032,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.872,0.385,2.300,0.000,0.598,0.305,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.809,0.341,1.600,0.000,0.380,0.169,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.805,0.308,1.700,0.000,0.376,0.045,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.876,0.285,1.400,0.000,0.266,0.067,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.435,0.656,5.100,0.000,1.688,0.278,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.700,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,22.004,0.237,28.100,0.000,26.011,0.033,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,47.799,0.559,4.400,0.000,1.284,0.279,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.843,0.056,none,none,none,none,69066,none,extraction (final)
