# budgets.csv: written by flow/fie_top/budget_record.py from flat runs F2 (before) and F3 (after)
# budgets max/min in ns of outside time; outside at the slow corner; slacks the worst of the slow and fast corners; none: no path timed
mode,port_group,direction,instance,budget_before_ns,outside_before_ns,setup_before_ns,hold_before_ns,before_run,budget_after_ns,outside_after_ns,setup_after_ns,hold_after_ns,after_run
func,ctl,in,u_part0,3.905/0.000,1.892,4.276,0.252,F2,2.500/0.000,2.299,3.787,0.371,F3
func,ctl,in,u_part1,3.905/0.000,1.940,4.276,0.260,F2,2.500/0.000,2.182,3.965,0.363,F3
func,ctl,in,u_part2,3.905/0.000,0.538,5.413,0.209,F2,2.500/0.000,1.051,5.050,0.381,F3
func,ctl,in,u_part3,3.905/0.000,0.583,5.359,0.217,F2,2.500/0.000,1.458,4.607,0.356,F3
func,sts,out,u_part0,3.905/0.000,2.243,3.782,0.883,F2,2.800/0.000,1.689,4.637,0.655,F3
func,sts,out,u_part1,3.905/0.000,2.102,3.910,0.849,F2,2.800/0.000,2.289,3.850,0.854,F3
func,sts,out,u_part2,3.905/0.000,1.026,4.869,0.565,F2,2.800/0.000,1.033,5.418,0.397,F3
func,sts,out,u_part3,3.905/0.000,1.241,4.866,0.582,F2,2.800/0.000,1.170,5.293,0.411,F3
func,win,in,u_part0,3.905/0.000,0.962,5.608,0.202,F2,2.500/0.000,1.299,5.133,0.359,F3
func,win,in,u_part1,3.905/0.000,0.962,5.388,0.201,F2,2.500/0.000,1.236,5.322,0.308,F3
func,win,in,u_part2,3.905/0.000,1.915,4.363,0.542,F2,2.500/0.000,2.264,4.345,0.635,F3
func,win,in,u_part3,3.905/0.000,1.871,4.412,0.508,F2,2.500/0.000,2.268,4.340,0.630,F3
func,pix,in,u_part0,3.905/0.000,1.492,4.989,0.227,F2,2.400/0.000,2.114,4.444,0.308,F3
func,pix,in,u_part1,3.905/0.000,1.513,4.968,0.242,F2,2.400/0.000,2.128,4.429,0.365,F3
func,pix,in,u_part2,3.905/0.000,1.891,4.594,0.438,F2,2.400/0.000,2.769,3.796,0.548,F3
func,pix,in,u_part3,3.905/0.000,1.895,4.590,0.432,F2,2.400/0.000,2.768,3.797,0.556,F3
func,xin,in,u_part0,3.905/0.000,1.099,5.323,0.222,F2,1.800/0.000,1.700,4.413,0.360,F3
func,xin,in,u_part1,3.905/0.000,1.110,5.153,0.272,F2,1.800/0.000,1.395,4.815,0.449,F3
func,xin,in,u_part2,3.905/0.000,0.814,5.067,0.229,F2,1.800/0.000,1.062,4.968,0.399,F3
func,xin,in,u_part3,3.905/0.000,1.234,4.858,0.261,F2,1.800/0.000,1.543,4.723,0.412,F3
func,xout,out,u_part0,3.905/0.000,3.913,1.635,0.676,F2,5.100/0.000,4.451,1.548,0.490,F3
func,xout,out,u_part1,3.905/0.000,4.388,1.440,0.733,F2,5.100/0.000,4.418,1.501,0.386,F3
func,xout,out,u_part2,3.905/0.000,4.519,1.234,0.678,F2,5.100/0.000,4.534,1.502,0.454,F3
func,xout,out,u_part3,3.905/0.000,4.356,1.608,0.670,F2,5.100/0.000,3.812,1.899,0.466,F3
func,rst_n,in,u_part0,3.905/0.000,1.981,4.639,0.660,F2,3.300/0.000,2.134,4.479,0.764,F3
func,rst_n,in,u_part1,3.905/0.000,2.004,4.615,0.677,F2,3.300/0.000,2.144,4.469,0.769,F3
func,rst_n,in,u_part2,3.905/0.000,2.720,3.865,0.910,F2,3.300/0.000,2.080,4.564,0.770,F3
func,rst_n,in,u_part3,3.905/0.000,2.727,3.858,0.915,F2,3.300/0.000,2.082,4.562,0.771,F3
func,scan,in,u_part0,3.905/0.000,4.402,2.019,0.222,F2,6.100/0.000,4.486,2.021,0.198,F3
func,scan,in,u_part1,3.905/0.000,4.409,2.010,0.195,F2,6.100/0.000,4.365,2.206,0.192,F3
func,scan,in,u_part2,3.905/0.000,5.567,1.029,0.315,F2,6.100/0.000,5.255,1.315,0.414,F3
func,scan,in,u_part3,3.905/0.000,5.102,1.385,0.292,F2,6.100/0.000,5.196,1.354,0.367,F3
func,scan,out,u_part0,3.905/0.000,0.911,4.266,0.498,F2,3.200/0.000,1.132,5.298,0.380,F3
func,scan,out,u_part1,3.905/0.000,1.223,3.993,0.289,F2,3.200/0.000,0.828,5.119,0.481,F3
func,scan,out,u_part2,3.905/0.000,2.216,3.291,0.488,F2,3.200/0.000,1.153,4.426,0.431,F3
func,scan,out,u_part3,3.905/0.000,2.609,2.179,0.357,F2,3.200/0.000,2.650,2.595,0.436,F3
shift,ctl,in,u_part0,25.000/0.000,1.892,46.466,0.252,F2,2.500/0.000,2.299,45.977,0.371,F3
shift,ctl,in,u_part1,25.000/0.000,1.940,46.466,0.260,F2,2.500/0.000,2.182,46.155,0.363,F3
shift,ctl,in,u_part2,25.000/0.000,0.538,47.603,0.209,F2,2.500/0.000,1.051,47.240,0.381,F3
shift,ctl,in,u_part3,25.000/0.000,0.583,47.549,0.217,F2,2.500/0.000,1.458,46.797,0.356,F3
shift,sts,out,u_part0,25.000/0.000,2.243,45.972,0.883,F2,2.800/0.000,1.689,46.827,0.655,F3
shift,sts,out,u_part1,25.000/0.000,2.102,46.100,0.849,F2,2.800/0.000,2.289,46.040,0.854,F3
shift,sts,out,u_part2,25.000/0.000,1.026,47.059,0.565,F2,2.800/0.000,1.033,47.608,0.397,F3
shift,sts,out,u_part3,25.000/0.000,1.241,47.056,0.582,F2,2.800/0.000,1.170,47.483,0.411,F3
shift,win,in,u_part0,25.000/0.000,0.962,47.798,0.202,F2,2.500/0.000,1.299,47.323,0.359,F3
shift,win,in,u_part1,25.000/0.000,0.962,47.578,0.201,F2,2.500/0.000,1.236,47.512,0.308,F3
shift,win,in,u_part2,25.000/0.000,1.916,46.553,0.542,F2,2.500/0.000,2.264,46.535,0.635,F3
shift,win,in,u_part3,25.000/0.000,1.871,46.602,0.508,F2,2.500/0.000,2.268,46.530,0.630,F3
shift,pix,in,u_part0,25.000/0.000,1.492,47.179,0.227,F2,2.400/0.000,2.114,46.634,0.308,F3
shift,pix,in,u_part1,25.000/0.000,1.513,47.158,0.242,F2,2.400/0.000,2.128,46.619,0.365,F3
shift,pix,in,u_part2,25.000/0.000,1.891,46.784,0.438,F2,2.400/0.000,2.769,45.986,0.548,F3
shift,pix,in,u_part3,25.000/0.000,1.895,46.780,0.432,F2,2.400/0.000,2.768,45.986,0.555,F3
shift,xin,in,u_part0,25.000/0.000,1.099,47.513,0.222,F2,1.800/0.000,1.700,46.603,0.360,F3
shift,xin,in,u_part1,25.000/0.000,1.110,47.343,0.272,F2,1.800/0.000,1.395,47.005,0.449,F3
shift,xin,in,u_part2,25.000/0.000,0.814,47.257,0.229,F2,1.800/0.000,1.062,47.158,0.399,F3
shift,xin,in,u_part3,25.000/0.000,1.235,47.048,0.261,F2,1.800/0.000,1.543,46.913,0.412,F3
shift,xout,out,u_part0,25.000/0.000,3.913,43.825,0.676,F2,5.100/0.000,4.451,43.738,0.490,F3
shift,xout,out,u_part1,25.000/0.000,4.388,43.630,0.733,F2,5.100/0.000,4.418,43.691,0.386,F3
shift,xout,out,u_part2,25.000/0.000,4.519,43.424,0.678,F2,5.100/0.000,4.534,43.692,0.454,F3
shift,xout,out,u_part3,25.000/0.000,4.356,43.798,0.670,F2,5.100/0.000,3.812,44.089,0.466,F3
shift,rst_n,in,u_part0,25.000/0.000,none,none,none,F2,3.300/0.000,none,none,none,F3
shift,rst_n,in,u_part1,25.000/0.000,none,none,none,F2,3.300/0.000,none,none,none,F3
shift,rst_n,in,u_part2,25.000/0.000,none,none,none,F2,3.300/0.000,none,none,none,F3
shift,rst_n,in,u_part3,25.000/0.000,none,none,none,F2,3.300/0.000,none,none,none,F3
shift,scan,in,u_part0,25.000/0.000,27.597,14.861,0.222,F2,28.100/0.000,27.805,14.301,0.198,F3
shift,scan,in,u_part1,25.000/0.000,27.568,14.920,0.195,F2,28.100/0.000,27.598,14.518,0.192,F3
shift,scan,in,u_part2,25.000/0.000,27.244,15.241,0.315,F2,28.100/0.000,27.611,14.514,0.414,F3
shift,scan,in,u_part3,25.000/0.000,27.510,14.944,0.292,F2,28.100/0.000,27.471,14.646,0.367,F3
shift,scan,out,u_part0,25.000/0.000,0.911,46.456,0.498,F2,3.200/0.000,1.132,47.488,0.380,F3
shift,scan,out,u_part1,25.000/0.000,1.223,46.183,0.289,F2,3.200/0.000,0.828,47.309,0.481,F3
shift,scan,out,u_part2,25.000/0.000,2.216,45.481,0.488,F2,3.200/0.000,1.153,46.616,0.431,F3
shift,scan,out,u_part3,25.000/0.000,2.609,44.369,0.357,F2,3.200/0.000,2.650,44.785,0.436,F3
