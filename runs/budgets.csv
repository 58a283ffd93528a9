# budgets.csv: written by flow/fie_top/budget_record.py from flat runs F2 (before) and F3 (after), F4 (before) and F5 (after), F5 (before) and F6 (after)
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
func,ctl,in,u_part0,2.500/0.000,1.277,4.529,0.121,F4,1.800/0.000,1.064,4.927,0.259,F5
func,ctl,in,u_part1,2.500/0.000,0.893,4.907,0.145,F4,1.800/0.000,0.998,4.953,0.247,F5
func,ctl,in,u_part2,2.500/0.000,1.113,4.695,0.126,F4,1.800/0.000,1.132,5.042,0.240,F5
func,ctl,in,u_part3,2.500/0.000,1.089,4.705,0.127,F4,1.800/0.000,0.961,5.036,0.229,F5
func,sts,out,u_part0,2.800/0.000,1.778,4.633,0.652,F4,2.300/0.000,1.621,5.060,0.459,F5
func,sts,out,u_part1,2.800/0.000,1.130,5.284,0.515,F4,2.300/0.000,0.952,5.739,0.317,F5
func,sts,out,u_part2,2.800/0.000,1.132,5.283,0.511,F4,2.300/0.000,1.004,5.598,0.357,F5
func,sts,out,u_part3,2.800/0.000,1.707,4.830,0.557,F4,2.300/0.000,1.552,5.263,0.385,F5
func,win,in,u_part0,2.500/0.000,1.045,4.977,0.329,F4,1.600/0.000,0.781,5.233,0.276,F5
func,win,in,u_part1,2.500/0.000,1.086,4.935,0.369,F4,1.600/0.000,0.804,5.210,0.373,F5
func,win,in,u_part2,2.500/0.000,1.029,4.994,0.190,F4,1.600/0.000,1.033,5.085,0.338,F5
func,win,in,u_part3,2.500/0.000,1.034,4.989,0.195,F4,1.600/0.000,1.037,5.081,0.341,F5
func,pix,in,u_part0,2.400/0.000,1.139,4.852,0.212,F4,1.700/0.000,1.016,4.995,0.271,F5
func,pix,in,u_part1,2.400/0.000,0.621,5.381,0.192,F4,1.700/0.000,0.897,5.178,0.347,F5
func,pix,in,u_part2,2.400/0.000,1.156,4.834,0.231,F4,1.700/0.000,1.015,4.997,0.348,F5
func,pix,in,u_part3,2.400/0.000,1.161,4.829,0.206,F4,1.700/0.000,1.083,4.998,0.308,F5
func,xin,in,u_part0,1.800/0.000,0.509,5.512,0.182,F4,1.400/0.000,0.621,5.422,0.275,F5
func,xin,in,u_part1,1.800/0.000,0.371,5.707,0.142,F4,1.400/0.000,0.615,5.450,0.245,F5
func,xin,in,u_part2,1.800/0.000,0.867,5.346,0.205,F4,1.400/0.000,0.727,5.291,0.282,F5
func,xin,in,u_part3,1.800/0.000,0.547,5.469,0.191,F4,1.400/0.000,0.755,5.269,0.285,F5
func,xout,out,u_part0,5.100/0.000,4.005,1.901,0.758,F4,5.100/0.000,3.850,1.717,0.654,F5
func,xout,out,u_part1,5.100/0.000,4.505,1.400,0.620,F4,5.100/0.000,4.507,1.205,0.556,F5
func,xout,out,u_part2,5.100/0.000,4.452,1.357,0.739,F4,5.100/0.000,4.741,1.309,0.612,F5
func,xout,out,u_part3,5.100/0.000,3.913,2.081,0.733,F4,5.100/0.000,4.444,1.317,0.656,F5
func,rst_n,in,u_part0,3.300/0.000,1.096,5.452,0.398,F4,1.700/0.000,1.004,5.284,0.496,F5
func,rst_n,in,u_part1,3.300/0.000,1.131,5.417,0.432,F4,1.700/0.000,1.022,5.266,0.511,F5
func,rst_n,in,u_part2,3.300/0.000,1.116,5.432,0.416,F4,1.700/0.000,1.324,5.030,0.583,F5
func,rst_n,in,u_part3,3.300/0.000,1.120,5.428,0.420,F4,1.700/0.000,1.327,5.026,0.587,F5
func,scan,in,u_part0,6.100/0.000,4.427,1.910,0.258,F4,5.200/0.000,4.360,1.856,0.240,F5
func,scan,in,u_part1,6.100/0.000,4.450,1.886,0.279,F4,5.200/0.000,4.381,1.826,0.255,F5
func,scan,in,u_part2,6.100/0.000,4.622,1.722,0.301,F4,5.200/0.000,4.394,1.808,0.241,F5
func,scan,in,u_part3,6.100/0.000,4.624,1.717,0.304,F4,5.200/0.000,4.387,1.817,0.237,F5
func,scan,out,u_part0,3.200/0.000,1.291,4.645,0.408,F4,4.400/0.000,1.018,4.946,0.362,F5
func,scan,out,u_part1,3.200/0.000,2.322,3.689,0.517,F4,4.400/0.000,1.795,4.292,0.478,F5
func,scan,out,u_part2,3.200/0.000,1.868,4.106,0.655,F4,4.400/0.000,1.642,4.420,0.601,F5
func,scan,out,u_part3,3.200/0.000,3.871,1.277,0.882,F4,4.400/0.000,3.191,2.368,0.559,F5
shift,ctl,in,u_part0,2.500/0.000,1.277,46.719,0.121,F4,1.800/0.000,1.064,47.117,0.259,F5
shift,ctl,in,u_part1,2.500/0.000,0.893,47.097,0.145,F4,1.800/0.000,0.998,47.143,0.247,F5
shift,ctl,in,u_part2,2.500/0.000,1.113,46.885,0.126,F4,1.800/0.000,1.132,47.232,0.240,F5
shift,ctl,in,u_part3,2.500/0.000,1.089,46.894,0.127,F4,1.800/0.000,0.961,47.226,0.229,F5
shift,sts,out,u_part0,2.800/0.000,1.778,46.823,0.652,F4,2.300/0.000,1.621,47.250,0.459,F5
shift,sts,out,u_part1,2.800/0.000,1.130,47.474,0.515,F4,2.300/0.000,0.952,47.929,0.317,F5
shift,sts,out,u_part2,2.800/0.000,1.132,47.473,0.511,F4,2.300/0.000,1.004,47.788,0.357,F5
shift,sts,out,u_part3,2.800/0.000,1.707,47.020,0.557,F4,2.300/0.000,1.552,47.453,0.385,F5
shift,win,in,u_part0,2.500/0.000,1.046,47.167,0.329,F4,1.600/0.000,0.781,47.423,0.276,F5
shift,win,in,u_part1,2.500/0.000,1.086,47.125,0.368,F4,1.600/0.000,0.804,47.400,0.373,F5
shift,win,in,u_part2,2.500/0.000,1.029,47.184,0.190,F4,1.600/0.000,1.033,47.275,0.338,F5
shift,win,in,u_part3,2.500/0.000,1.034,47.179,0.195,F4,1.600/0.000,1.037,47.271,0.341,F5
shift,pix,in,u_part0,2.400/0.000,1.139,47.042,0.212,F4,1.700/0.000,1.016,47.185,0.271,F5
shift,pix,in,u_part1,2.400/0.000,0.621,47.571,0.192,F4,1.700/0.000,0.897,47.368,0.347,F5
shift,pix,in,u_part2,2.400/0.000,1.156,47.024,0.231,F4,1.700/0.000,1.015,47.187,0.348,F5
shift,pix,in,u_part3,2.400/0.000,1.161,47.019,0.206,F4,1.700/0.000,1.083,47.188,0.308,F5
shift,xin,in,u_part0,1.800/0.000,0.509,47.702,0.182,F4,1.400/0.000,0.621,47.612,0.275,F5
shift,xin,in,u_part1,1.800/0.000,0.371,47.897,0.142,F4,1.400/0.000,0.615,47.640,0.245,F5
shift,xin,in,u_part2,1.800/0.000,0.867,47.536,0.205,F4,1.400/0.000,0.727,47.481,0.282,F5
shift,xin,in,u_part3,1.800/0.000,0.547,47.658,0.191,F4,1.400/0.000,0.755,47.458,0.285,F5
shift,xout,out,u_part0,5.100/0.000,4.005,44.091,0.758,F4,5.100/0.000,3.850,43.907,0.654,F5
shift,xout,out,u_part1,5.100/0.000,4.505,43.590,0.620,F4,5.100/0.000,4.507,43.395,0.556,F5
shift,xout,out,u_part2,5.100/0.000,4.452,43.547,0.739,F4,5.100/0.000,4.741,43.499,0.612,F5
shift,xout,out,u_part3,5.100/0.000,3.913,44.271,0.733,F4,5.100/0.000,4.444,43.507,0.656,F5
shift,rst_n,in,u_part0,3.300/0.000,none,none,none,F4,1.700/0.000,none,none,none,F5
shift,rst_n,in,u_part1,3.300/0.000,none,none,none,F4,1.700/0.000,none,none,none,F5
shift,rst_n,in,u_part2,3.300/0.000,none,none,none,F4,1.700/0.000,none,none,none,F5
shift,rst_n,in,u_part3,3.300/0.000,none,none,none,F4,1.700/0.000,none,none,none,F5
shift,scan,in,u_part0,28.100/0.000,27.162,18.400,0.258,F4,28.100/0.000,27.393,18.187,0.240,F5
shift,scan,in,u_part1,28.100/0.000,27.577,17.966,0.279,F4,28.100/0.000,27.780,17.775,0.255,F5
shift,scan,in,u_part2,28.100/0.000,27.327,18.255,0.301,F4,28.100/0.000,27.390,18.219,0.241,F5
shift,scan,in,u_part3,28.100/0.000,27.372,18.192,0.304,F4,28.100/0.000,27.447,18.144,0.237,F5
shift,scan,out,u_part0,3.200/0.000,1.291,46.835,0.408,F4,4.400/0.000,1.018,47.136,0.362,F5
shift,scan,out,u_part1,3.200/0.000,2.322,45.879,0.517,F4,4.400/0.000,1.795,46.482,0.478,F5
shift,scan,out,u_part2,3.200/0.000,1.868,46.296,0.655,F4,4.400/0.000,1.642,46.610,0.601,F5
shift,scan,out,u_part3,3.200/0.000,3.871,43.467,0.882,F4,4.400/0.000,3.191,44.558,0.559,F5
func,ctl,in,u_part0,1.800/0.000,1.064,4.927,0.259,F5,1.700/0.000,0.879,5.007,0.240,F6
func,ctl,in,u_part1,1.800/0.000,0.998,4.953,0.247,F5,1.700/0.000,0.732,5.230,0.231,F6
func,ctl,in,u_part2,1.800/0.000,1.132,5.042,0.240,F5,1.700/0.000,0.804,5.103,0.198,F6
func,ctl,in,u_part3,1.800/0.000,0.961,5.036,0.229,F5,1.700/0.000,0.869,5.160,0.205,F6
func,sts,out,u_part0,2.300/0.000,1.621,5.060,0.459,F5,2.200/0.000,1.612,4.764,0.527,F6
func,sts,out,u_part1,2.300/0.000,0.952,5.739,0.317,F5,2.200/0.000,1.035,5.329,0.409,F6
func,sts,out,u_part2,2.300/0.000,1.004,5.598,0.357,F5,2.200/0.000,1.054,5.282,0.420,F6
func,sts,out,u_part3,2.300/0.000,1.552,5.263,0.385,F5,2.200/0.000,1.548,4.977,0.452,F6
func,win,in,u_part0,1.600/0.000,0.781,5.233,0.276,F5,1.600/0.000,0.840,5.456,0.322,F6
func,win,in,u_part1,1.600/0.000,0.804,5.210,0.373,F5,1.600/0.000,0.857,5.436,0.342,F6
func,win,in,u_part2,1.600/0.000,1.033,5.085,0.338,F5,1.600/0.000,1.013,5.327,0.336,F6
func,win,in,u_part3,1.600/0.000,1.037,5.081,0.341,F5,1.600/0.000,1.017,5.324,0.340,F6
func,pix,in,u_part0,1.700/0.000,1.016,4.995,0.271,F5,1.600/0.000,0.668,5.123,0.256,F6
func,pix,in,u_part1,1.700/0.000,0.897,5.178,0.347,F5,1.600/0.000,0.928,5.138,0.290,F6
func,pix,in,u_part2,1.700/0.000,1.015,4.997,0.348,F5,1.600/0.000,0.602,5.217,0.264,F6
func,pix,in,u_part3,1.700/0.000,1.083,4.998,0.308,F5,1.600/0.000,0.532,5.312,0.265,F6
func,xin,in,u_part0,1.400/0.000,0.621,5.422,0.275,F5,1.300/0.000,0.561,5.566,0.243,F6
func,xin,in,u_part1,1.400/0.000,0.615,5.450,0.245,F5,1.300/0.000,0.566,5.578,0.258,F6
func,xin,in,u_part2,1.400/0.000,0.727,5.291,0.282,F5,1.300/0.000,0.741,5.341,0.257,F6
func,xin,in,u_part3,1.400/0.000,0.755,5.269,0.285,F5,1.300/0.000,0.675,5.426,0.255,F6
func,xout,out,u_part0,5.100/0.000,3.850,1.717,0.654,F5,5.300/0.000,4.727,1.091,0.609,F6
func,xout,out,u_part1,5.100/0.000,4.507,1.205,0.556,F5,5.300/0.000,4.399,1.694,0.501,F6
func,xout,out,u_part2,5.100/0.000,4.741,1.309,0.612,F5,5.300/0.000,4.856,1.360,0.650,F6
func,xout,out,u_part3,5.100/0.000,4.444,1.317,0.656,F5,5.300/0.000,4.983,0.844,0.556,F6
func,rst_n,in,u_part0,1.700/0.000,1.004,5.284,0.496,F5,1.900/0.000,1.368,4.987,0.606,F6
func,rst_n,in,u_part1,1.700/0.000,1.022,5.266,0.511,F5,1.900/0.000,1.412,4.946,0.628,F6
func,rst_n,in,u_part2,1.700/0.000,1.324,5.030,0.583,F5,1.900/0.000,1.096,5.169,0.550,F6
func,rst_n,in,u_part3,1.700/0.000,1.327,5.026,0.587,F5,1.900/0.000,1.099,5.166,0.553,F6
func,scan,in,u_part0,5.200/0.000,4.360,1.856,0.240,F5,4.900/0.000,4.253,1.921,0.197,F6
func,scan,in,u_part1,5.200/0.000,4.381,1.826,0.255,F5,4.900/0.000,4.228,1.971,0.193,F6
func,scan,in,u_part2,5.200/0.000,4.394,1.808,0.241,F5,4.900/0.000,4.393,1.814,0.219,F6
func,scan,in,u_part3,5.200/0.000,4.387,1.817,0.237,F5,4.900/0.000,4.382,1.824,0.226,F6
func,scan,out,u_part0,4.400/0.000,1.018,4.946,0.362,F5,3.700/0.000,1.073,4.454,0.500,F6
func,scan,out,u_part1,4.400/0.000,1.795,4.292,0.478,F5,3.700/0.000,1.926,3.638,0.504,F6
func,scan,out,u_part2,4.400/0.000,1.642,4.420,0.601,F5,3.700/0.000,1.652,3.875,0.486,F6
func,scan,out,u_part3,4.400/0.000,3.191,2.368,0.559,F5,3.700/0.000,1.848,3.755,0.636,F6
shift,ctl,in,u_part0,1.800/0.000,1.064,47.117,0.259,F5,1.700/0.000,0.879,47.197,0.240,F6
shift,ctl,in,u_part1,1.800/0.000,0.998,47.143,0.247,F5,1.700/0.000,0.732,47.420,0.231,F6
shift,ctl,in,u_part2,1.800/0.000,1.132,47.232,0.240,F5,1.700/0.000,0.804,47.293,0.198,F6
shift,ctl,in,u_part3,1.800/0.000,0.961,47.226,0.229,F5,1.700/0.000,0.869,47.350,0.205,F6
shift,sts,out,u_part0,2.300/0.000,1.621,47.250,0.459,F5,2.200/0.000,1.612,46.954,0.527,F6
shift,sts,out,u_part1,2.300/0.000,0.952,47.929,0.317,F5,2.200/0.000,1.035,47.519,0.409,F6
shift,sts,out,u_part2,2.300/0.000,1.004,47.788,0.357,F5,2.200/0.000,1.054,47.472,0.420,F6
shift,sts,out,u_part3,2.300/0.000,1.552,47.453,0.385,F5,2.200/0.000,1.548,47.167,0.452,F6
shift,win,in,u_part0,1.600/0.000,0.781,47.423,0.276,F5,1.600/0.000,0.840,47.645,0.322,F6
shift,win,in,u_part1,1.600/0.000,0.804,47.400,0.373,F5,1.600/0.000,0.857,47.626,0.342,F6
shift,win,in,u_part2,1.600/0.000,1.033,47.275,0.338,F5,1.600/0.000,1.014,47.517,0.336,F6
shift,win,in,u_part3,1.600/0.000,1.037,47.271,0.341,F5,1.600/0.000,1.018,47.513,0.340,F6
shift,pix,in,u_part0,1.700/0.000,1.016,47.185,0.271,F5,1.600/0.000,0.668,47.313,0.256,F6
shift,pix,in,u_part1,1.700/0.000,0.897,47.368,0.347,F5,1.600/0.000,0.928,47.328,0.290,F6
shift,pix,in,u_part2,1.700/0.000,1.015,47.187,0.348,F5,1.600/0.000,0.602,47.406,0.264,F6
shift,pix,in,u_part3,1.700/0.000,1.083,47.188,0.308,F5,1.600/0.000,0.532,47.502,0.265,F6
shift,xin,in,u_part0,1.400/0.000,0.621,47.612,0.275,F5,1.300/0.000,0.561,47.756,0.243,F6
shift,xin,in,u_part1,1.400/0.000,0.615,47.640,0.245,F5,1.300/0.000,0.566,47.768,0.258,F6
shift,xin,in,u_part2,1.400/0.000,0.727,47.481,0.282,F5,1.300/0.000,0.741,47.531,0.257,F6
shift,xin,in,u_part3,1.400/0.000,0.755,47.458,0.285,F5,1.300/0.000,0.675,47.616,0.255,F6
shift,xout,out,u_part0,5.100/0.000,3.850,43.907,0.654,F5,5.300/0.000,4.727,43.281,0.609,F6
shift,xout,out,u_part1,5.100/0.000,4.507,43.395,0.556,F5,5.300/0.000,4.399,43.884,0.501,F6
shift,xout,out,u_part2,5.100/0.000,4.741,43.499,0.612,F5,5.300/0.000,4.856,43.550,0.650,F6
shift,xout,out,u_part3,5.100/0.000,4.444,43.507,0.656,F5,5.300/0.000,4.983,43.034,0.556,F6
shift,rst_n,in,u_part0,1.700/0.000,none,none,none,F5,1.900/0.000,none,none,none,F6
shift,rst_n,in,u_part1,1.700/0.000,none,none,none,F5,1.900/0.000,none,none,none,F6
shift,rst_n,in,u_part2,1.700/0.000,none,none,none,F5,1.900/0.000,none,none,none,F6
shift,rst_n,in,u_part3,1.700/0.000,none,none,none,F5,1.900/0.000,none,none,none,F6
shift,scan,in,u_part0,28.100/0.000,27.393,18.187,0.240,F5,28.300/0.000,27.327,18.209,0.197,F6
shift,scan,in,u_part1,28.100/0.000,27.780,17.775,0.255,F5,28.300/0.000,27.376,18.132,0.193,F6
shift,scan,in,u_part2,28.100/0.000,27.390,18.219,0.241,F5,28.300/0.000,27.374,18.189,0.219,F6
shift,scan,in,u_part3,28.100/0.000,27.447,18.144,0.237,F5,28.300/0.000,27.367,18.205,0.226,F6
shift,scan,out,u_part0,4.400/0.000,1.018,47.136,0.362,F5,3.700/0.000,1.073,46.644,0.500,F6
shift,scan,out,u_part1,4.400/0.000,1.795,46.482,0.478,F5,3.700/0.000,1.926,45.828,0.504,F6
shift,scan,out,u_part2,4.400/0.000,1.642,46.610,0.601,F5,3.700/0.000,1.652,46.065,0.486,F6
shift,scan,out,u_part3,4.400/0.000,3.191,44.558,0.559,F5,3.700/0.000,1.848,45.945,0.636,F6
