# flat_timing_f3.csv: run F3 of make flat-timing (flow/fie_top/flat_timing.tcl), release 1.0; kept for the budget record
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,3.787,1.120,2.500,0.000,2.299,0.479,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,4.637,1.892,2.800,0.000,1.689,1.082,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.133,0.992,2.500,0.000,1.299,0.444,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.444,0.890,2.400,0.000,2.114,0.369,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,4.413,0.997,1.800,0.000,1.700,0.539,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.548,1.506,5.100,0.000,4.451,0.736,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,4.479,2.218,3.300,0.000,2.134,1.674,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.021,0.639,6.100,0.000,4.486,0.100,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,5.298,1.150,3.200,0.000,1.132,0.031,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,3.965,1.094,2.500,0.000,2.182,0.543,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,3.850,2.520,2.800,0.000,2.289,1.633,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.322,0.856,2.500,0.000,1.236,0.406,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,4.429,1.064,2.400,0.000,2.128,0.492,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,4.815,1.272,1.800,0.000,1.395,0.739,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.501,1.175,5.100,0.000,4.418,0.367,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,4.469,2.228,3.300,0.000,2.144,1.683,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.206,0.625,6.100,0.000,4.365,0.093,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,5.119,1.407,3.200,0.000,0.828,0.353,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,5.050,1.078,2.500,0.000,1.051,0.500,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.418,1.204,2.800,0.000,1.033,0.450,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,4.345,1.743,2.500,0.000,2.264,1.240,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,3.796,1.571,2.400,0.000,2.769,0.959,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,4.968,1.129,1.800,0.000,1.062,0.612,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.502,1.513,5.100,0.000,4.534,0.511,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,4.564,2.139,3.300,0.000,2.080,1.624,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.315,1.207,6.100,0.000,5.255,0.566,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.426,1.322,3.200,0.000,1.153,0.448,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,4.607,1.005,2.500,0.000,1.458,0.464,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,5.293,1.237,2.800,0.000,1.170,0.497,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,4.340,1.738,2.500,0.000,2.268,1.235,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,3.797,1.579,2.400,0.000,2.768,0.970,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,4.723,1.163,1.800,0.000,1.543,0.659,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.899,1.426,5.100,0.000,3.812,0.665,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,4.562,2.141,3.300,0.000,2.082,1.626,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.354,1.126,6.100,0.000,5.196,0.503,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,2.595,1.212,3.200,0.000,2.650,0.581,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.255,0.205,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.169,0.371,2.500,0.000,0.840,0.202,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.460,0.655,2.800,0.000,0.669,0.425,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.643,0.359,2.500,0.000,0.496,0.159,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.396,0.308,2.400,0.000,0.763,0.134,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.418,0.360,1.800,0.000,0.608,0.200,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.406,0.490,5.100,0.000,1.611,0.255,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.416,0.764,3.300,0.000,0.761,0.578,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.009,0.198,6.100,0.000,4.130,0.029,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.673,0.380,3.200,0.000,0.465,0.001,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.241,0.363,2.500,0.000,0.793,0.199,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.212,0.854,2.800,0.000,0.857,0.601,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.693,0.308,2.500,0.000,0.454,0.153,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.386,0.365,2.400,0.000,0.772,0.175,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.541,0.449,1.800,0.000,0.513,0.286,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.334,0.386,5.100,0.000,1.658,0.141,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.410,0.769,3.300,0.000,0.767,0.583,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.078,0.192,6.100,0.000,4.084,0.025,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.641,0.481,3.200,0.000,0.311,0.123,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.616,0.381,2.500,0.000,0.403,0.189,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.753,0.397,2.800,0.000,0.414,0.183,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.340,0.635,2.500,0.000,0.835,0.461,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.151,0.548,2.400,0.000,1.011,0.344,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.593,0.399,1.800,0.000,0.405,0.224,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.419,0.454,5.100,0.000,1.609,0.160,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.409,0.770,3.300,0.000,0.776,0.591,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,2.763,0.414,6.100,0.000,4.397,0.206,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.404,0.431,3.200,0.000,0.435,0.167,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.523,0.356,2.500,0.000,0.509,0.175,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.700,0.411,2.800,0.000,0.470,0.201,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.336,0.630,2.500,0.000,0.838,0.457,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.151,0.556,2.400,0.000,1.010,0.351,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.509,0.412,1.800,0.000,0.564,0.238,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.551,0.466,5.100,0.000,1.378,0.237,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.408,0.771,3.300,0.000,0.778,0.593,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,2.787,0.367,6.100,0.000,4.369,0.170,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,5.728,0.436,3.200,0.000,1.029,0.240,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.447,0.081,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,45.977,1.120,2.500,0.000,2.299,0.479,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,46.827,1.892,2.800,0.000,1.689,1.082,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.323,0.992,2.500,0.000,1.299,0.444,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,46.634,0.890,2.400,0.000,2.114,0.369,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,46.603,0.997,1.800,0.000,1.700,0.539,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.738,1.506,5.100,0.000,4.451,0.736,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.301,0.639,28.100,0.000,27.805,0.100,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,47.488,1.150,3.200,0.000,1.132,0.031,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,46.155,1.094,2.500,0.000,2.182,0.543,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,46.040,2.520,2.800,0.000,2.289,1.633,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.512,0.856,2.500,0.000,1.236,0.406,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,46.619,1.064,2.400,0.000,2.128,0.492,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.005,1.272,1.800,0.000,1.395,0.739,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.691,1.175,5.100,0.000,4.418,0.367,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.518,0.625,28.100,0.000,27.598,0.093,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,47.309,1.407,3.200,0.000,0.828,0.353,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.240,1.078,2.500,0.000,1.051,0.500,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.608,1.204,2.800,0.000,1.033,0.450,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,46.535,1.743,2.500,0.000,2.264,1.240,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,45.986,1.571,2.400,0.000,2.769,0.959,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.158,1.129,1.800,0.000,1.062,0.612,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.692,1.513,5.100,0.000,4.534,0.511,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,14.514,1.207,28.100,0.000,27.611,0.566,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.616,1.322,3.200,0.000,1.153,0.448,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,46.797,1.005,2.500,0.000,1.458,0.464,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.483,1.237,2.800,0.000,1.170,0.497,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,46.530,1.738,2.500,0.000,2.268,1.235,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,45.986,1.579,2.400,0.000,2.768,0.970,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,46.913,1.163,1.800,0.000,1.543,0.659,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,44.089,1.426,5.100,0.000,3.812,0.665,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.646,1.126,28.100,0.000,27.471,0.503,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,44.785,1.212,3.200,0.000,2.650,0.581,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,4.935,0.205,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.359,0.371,2.500,0.000,0.840,0.202,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.650,0.655,2.800,0.000,0.669,0.425,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.833,0.359,2.500,0.000,0.496,0.159,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.586,0.308,2.400,0.000,0.763,0.134,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.608,0.360,1.800,0.000,0.608,0.200,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.596,0.490,5.100,0.000,1.611,0.255,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,20.569,0.198,28.100,0.000,26.259,0.029,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.863,0.380,3.200,0.000,0.465,0.001,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.431,0.363,2.500,0.000,0.793,0.199,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.402,0.854,2.800,0.000,0.857,0.601,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.883,0.308,2.500,0.000,0.454,0.152,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.576,0.365,2.400,0.000,0.772,0.175,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.731,0.449,1.800,0.000,0.513,0.286,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.524,0.386,5.100,0.000,1.658,0.141,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,20.695,0.192,28.100,0.000,26.137,0.025,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.831,0.481,3.200,0.000,0.311,0.123,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.806,0.381,2.500,0.000,0.403,0.189,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.943,0.397,2.800,0.000,0.414,0.183,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.530,0.635,2.500,0.000,0.835,0.461,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.341,0.548,2.400,0.000,1.011,0.344,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.783,0.399,1.800,0.000,0.405,0.224,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.609,0.454,5.100,0.000,1.609,0.160,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,20.692,0.414,28.100,0.000,26.142,0.206,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.594,0.431,3.200,0.000,0.435,0.167,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.712,0.356,2.500,0.000,0.509,0.175,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.890,0.411,2.800,0.000,0.470,0.201,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.526,0.630,2.500,0.000,0.838,0.457,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.341,0.555,2.400,0.000,1.010,0.351,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.699,0.412,1.800,0.000,0.564,0.238,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.741,0.466,5.100,0.000,1.378,0.237,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,3.300,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,20.769,0.367,28.100,0.000,26.063,0.170,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,47.918,0.436,3.200,0.000,1.029,0.240,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.755,0.081,none,none,none,none,69066,none,extraction (final)
