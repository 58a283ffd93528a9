# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.878,0.639,1.700,0.000,1.068,0.174,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,4.749,1.592,2.200,0.000,1.267,0.567,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.437,0.779,1.600,0.000,1.006,0.389,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,5.342,0.635,1.600,0.000,0.634,0.242,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.319,0.696,1.300,0.000,0.676,0.209,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.681,1.771,5.300,0.000,4.395,0.783,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.316,1.322,1.900,0.000,1.227,0.789,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.226,0.485,4.900,0.000,4.275,0.002,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.580,1.247,3.700,0.000,1.064,0.201,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,5.055,0.668,1.700,0.000,0.967,0.187,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.051,1.439,2.200,0.000,1.077,0.531,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.365,0.830,1.600,0.000,1.052,0.420,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,5.097,0.786,1.600,0.000,0.813,0.324,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.360,0.569,1.300,0.000,0.656,0.166,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.385,1.565,5.300,0.000,4.256,0.502,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.303,1.334,1.900,0.000,1.239,0.801,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.266,0.467,4.900,0.000,4.254,-0.008,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.583,1.260,3.700,0.000,1.112,0.177,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,4.908,0.619,1.700,0.000,1.018,0.188,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,4.701,1.779,2.200,0.000,1.209,0.640,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.310,0.807,1.600,0.000,1.123,0.409,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,5.316,0.660,1.600,0.000,0.654,0.260,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.204,0.689,1.300,0.000,0.760,0.254,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.168,1.910,5.300,0.000,4.991,0.891,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.794,0.890,1.900,0.000,0.819,0.420,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,2.117,0.558,4.900,0.000,4.436,0.093,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.471,1.810,3.700,0.000,1.302,0.642,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,5.009,0.611,1.700,0.000,0.873,0.178,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,4.803,1.537,2.200,0.000,1.252,0.552,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.306,0.811,1.600,0.000,1.127,0.412,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,5.309,0.665,1.600,0.000,0.660,0.264,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.254,0.638,1.300,0.000,0.728,0.213,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.772,1.661,5.300,0.000,4.388,0.725,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.791,0.894,1.900,0.000,0.822,0.423,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,2.117,0.581,4.900,0.000,4.419,0.123,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,4.523,1.737,3.700,0.000,1.282,0.705,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.281,0.227,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.548,0.232,1.700,0.000,0.440,0.080,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.497,0.544,2.200,0.000,0.465,0.189,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.685,0.297,1.600,0.000,0.379,0.170,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.716,0.250,1.600,0.000,0.284,0.115,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.722,0.258,1.300,0.000,0.284,0.117,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.394,0.597,5.300,0.000,1.575,0.285,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.665,0.485,1.900,0.000,0.493,0.311,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.051,0.152,4.900,0.000,4.079,0.014,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.498,0.364,3.700,0.000,0.381,0.054,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.639,0.246,1.700,0.000,0.384,0.100,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.608,0.494,2.200,0.000,0.387,0.173,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.666,0.326,1.600,0.000,0.392,0.191,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.640,0.296,1.600,0.000,0.345,0.138,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.728,0.214,1.300,0.000,0.284,0.081,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.423,0.508,5.300,0.000,1.557,0.170,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.654,0.496,1.900,0.000,0.504,0.321,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.078,0.144,4.900,0.000,4.066,0.011,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.512,0.362,3.700,0.000,0.381,0.041,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.570,0.227,1.700,0.000,0.419,0.085,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.489,0.603,2.200,0.000,0.442,0.215,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.653,0.307,1.600,0.000,0.475,0.177,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.695,0.270,1.600,0.000,0.300,0.129,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.677,0.253,1.300,0.000,0.321,0.110,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.226,0.623,5.300,0.000,1.813,0.307,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.827,0.339,1.900,0.000,0.351,0.183,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,3.046,0.177,4.900,0.000,4.103,0.054,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.452,0.553,3.700,0.000,0.466,0.207,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.598,0.226,1.700,0.000,0.370,0.083,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.520,0.522,2.200,0.000,0.452,0.178,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.649,0.310,1.600,0.000,0.478,0.179,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.689,0.274,1.600,0.000,0.305,0.105,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.691,0.234,1.300,0.000,0.313,0.096,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.420,0.567,5.300,0.000,1.569,0.265,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.824,0.343,1.900,0.000,0.355,0.186,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,3.034,0.175,4.900,0.000,4.118,0.051,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.476,0.532,3.700,0.000,0.453,0.227,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.453,0.086,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.068,0.639,1.700,0.000,1.068,0.174,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,46.938,1.592,2.200,0.000,1.267,0.567,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.626,0.778,1.600,0.000,1.007,0.389,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,47.532,0.635,1.600,0.000,0.634,0.242,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.509,0.696,1.300,0.000,0.676,0.209,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.871,1.771,5.300,0.000,4.394,0.783,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.791,0.485,28.300,0.000,27.837,0.002,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.770,1.247,3.700,0.000,1.064,0.201,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.245,0.668,1.700,0.000,0.967,0.187,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.241,1.439,2.200,0.000,1.077,0.531,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.555,0.830,1.600,0.000,1.052,0.420,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.287,0.786,1.600,0.000,0.813,0.324,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.549,0.569,1.300,0.000,0.657,0.166,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.575,1.565,5.300,0.000,4.256,0.502,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.707,0.467,28.300,0.000,27.903,-0.008,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.773,1.260,3.700,0.000,1.112,0.177,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.098,0.619,1.700,0.000,1.018,0.188,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,46.891,1.779,2.200,0.000,1.209,0.640,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.500,0.807,1.600,0.000,1.123,0.409,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.506,0.660,1.600,0.000,0.654,0.260,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.394,0.688,1.300,0.000,0.760,0.253,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.358,1.910,5.300,0.000,4.991,0.891,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,14.882,0.558,28.300,0.000,27.862,0.093,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.661,1.810,3.700,0.000,1.302,0.642,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.199,0.611,1.700,0.000,0.873,0.178,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,46.993,1.537,2.200,0.000,1.252,0.552,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.496,0.811,1.600,0.000,1.127,0.412,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.499,0.665,1.600,0.000,0.660,0.264,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.443,0.638,1.300,0.000,0.728,0.213,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.962,1.661,5.300,0.000,4.388,0.725,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.880,0.581,28.300,0.000,27.864,0.123,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,46.713,1.737,3.700,0.000,1.282,0.705,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,5.522,0.227,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.738,0.232,1.700,0.000,0.441,0.080,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.687,0.544,2.200,0.000,0.465,0.189,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.875,0.297,1.600,0.000,0.379,0.170,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.906,0.250,1.600,0.000,0.284,0.115,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.912,0.258,1.300,0.000,0.284,0.117,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.583,0.597,5.300,0.000,1.575,0.285,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,21.087,0.152,28.300,0.000,26.123,0.014,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.688,0.364,3.700,0.000,0.381,0.054,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.829,0.246,1.700,0.000,0.384,0.100,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.798,0.494,2.200,0.000,0.387,0.173,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.856,0.326,1.600,0.000,0.392,0.191,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.829,0.296,1.600,0.000,0.345,0.138,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.918,0.214,1.300,0.000,0.284,0.081,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.613,0.508,5.300,0.000,1.557,0.170,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.028,0.144,28.300,0.000,26.179,0.011,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.702,0.362,3.700,0.000,0.381,0.041,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.759,0.227,1.700,0.000,0.419,0.085,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.679,0.603,2.200,0.000,0.442,0.215,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.843,0.307,1.600,0.000,0.475,0.177,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.885,0.270,1.600,0.000,0.300,0.129,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.867,0.253,1.300,0.000,0.321,0.110,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.416,0.623,5.300,0.000,1.813,0.307,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.149,0.177,28.300,0.000,26.102,0.054,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.642,0.553,3.700,0.000,0.466,0.207,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.788,0.226,1.700,0.000,0.370,0.083,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.710,0.522,2.200,0.000,0.452,0.178,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.839,0.310,1.600,0.000,0.478,0.179,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.879,0.274,1.600,0.000,0.305,0.105,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.880,0.234,1.300,0.000,0.313,0.096,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.610,0.567,5.300,0.000,1.569,0.265,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.146,0.175,28.300,0.000,26.104,0.051,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.666,0.532,3.700,0.000,0.453,0.227,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.965,0.086,none,none,none,none,69066,none,extraction (final)
