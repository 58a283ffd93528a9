# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.872,0.700,1.700,0.000,0.907,0.184,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,4.672,1.603,2.200,0.000,1.813,0.932,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.325,0.880,1.600,0.000,0.908,0.384,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.771,0.821,1.600,0.000,1.005,0.293,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.358,0.707,1.300,0.000,0.628,0.222,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.012,1.948,5.300,0.000,4.602,0.922,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.665,1.058,1.900,0.000,0.689,0.327,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.087,0.437,4.900,0.000,4.242,0.012,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.371,0.865,3.700,0.000,1.169,0.253,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,4.965,0.673,1.700,0.000,0.842,0.176,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.473,1.156,2.200,0.000,0.945,0.517,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.310,0.878,1.600,0.000,0.824,0.424,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,5.104,0.816,1.600,0.000,0.709,0.250,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.394,0.617,1.300,0.000,0.610,0.150,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.625,1.665,5.300,0.000,4.184,0.550,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.030,1.634,1.900,0.000,1.213,0.801,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.027,0.446,4.900,0.000,4.337,0.015,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.529,0.842,3.700,0.000,1.026,0.223,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,4.766,0.657,1.700,0.000,0.990,0.160,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.388,1.225,2.200,0.000,1.018,0.528,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.167,0.880,1.600,0.000,1.055,0.423,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,4.757,0.830,1.600,0.000,1.019,0.331,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.165,0.740,1.300,0.000,0.785,0.250,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.391,1.757,5.300,0.000,4.299,0.967,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.314,1.376,1.900,0.000,1.018,0.625,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.925,0.526,4.900,0.000,4.430,0.115,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.298,1.169,3.700,0.000,1.310,0.621,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,4.637,0.594,1.700,0.000,1.095,0.113,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,4.876,1.363,2.200,0.000,1.741,0.832,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.163,0.884,1.600,0.000,1.060,0.427,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,4.752,0.836,1.600,0.000,1.024,0.336,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.386,0.735,1.300,0.000,0.656,0.204,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.445,1.651,5.300,0.000,4.285,0.848,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.310,1.381,1.900,0.000,1.023,0.630,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.977,0.527,4.900,0.000,4.374,0.115,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,4.467,1.205,3.700,0.000,1.179,0.666,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.352,0.228,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.580,0.243,1.700,0.000,0.348,0.058,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.500,0.539,2.200,0.000,0.666,0.344,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.704,0.319,1.600,0.000,0.358,0.151,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.552,0.290,1.600,0.000,0.374,0.106,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.763,0.237,1.300,0.000,0.241,0.074,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.233,0.676,5.300,0.000,1.645,0.346,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.785,0.396,1.900,0.000,0.269,0.117,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.072,0.163,4.900,0.000,4.054,0.009,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.400,0.293,3.700,0.000,0.432,0.102,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.612,0.236,1.700,0.000,0.325,0.047,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.773,0.382,2.200,0.000,0.370,0.196,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.711,0.321,1.600,0.000,0.324,0.148,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.660,0.287,1.600,0.000,0.282,0.118,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.773,0.203,1.300,0.000,0.237,0.046,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.382,0.571,5.300,0.000,1.554,0.257,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.569,0.593,1.900,0.000,0.452,0.284,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.041,0.158,4.900,0.000,4.101,0.007,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.452,0.281,3.700,0.000,0.385,0.087,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.529,0.227,1.700,0.000,0.388,0.048,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.740,0.410,2.200,0.000,0.383,0.210,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.664,0.322,1.600,0.000,0.421,0.165,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.540,0.297,1.600,0.000,0.385,0.116,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.694,0.250,1.300,0.000,0.300,0.086,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.261,0.639,5.300,0.000,1.697,0.382,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.660,0.510,1.900,0.000,0.389,0.226,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,3.024,0.187,4.900,0.000,4.116,0.040,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.347,0.417,3.700,0.000,0.507,0.246,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.507,0.207,1.700,0.000,0.400,0.034,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.567,0.463,2.200,0.000,0.638,0.310,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.661,0.326,1.600,0.000,0.425,0.168,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.536,0.288,1.600,0.000,0.389,0.076,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.745,0.246,1.300,0.000,0.272,0.078,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.333,0.613,5.300,0.000,1.600,0.352,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.656,0.514,1.900,0.000,0.393,0.230,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,3.043,0.190,4.900,0.000,4.095,0.041,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.424,0.413,3.700,0.000,0.441,0.245,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.393,0.092,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.062,0.700,1.700,0.000,0.907,0.184,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,46.862,1.603,2.200,0.000,1.813,0.932,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.515,0.880,1.600,0.000,0.908,0.384,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,46.961,0.821,1.600,0.000,1.005,0.293,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.548,0.706,1.300,0.000,0.628,0.222,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.202,1.948,5.300,0.000,4.602,0.922,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.767,0.437,28.300,0.000,27.769,0.012,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.561,0.865,3.700,0.000,1.169,0.253,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.155,0.673,1.700,0.000,0.842,0.176,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.663,1.156,2.200,0.000,0.945,0.517,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.500,0.878,1.600,0.000,0.824,0.424,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.294,0.816,1.600,0.000,0.709,0.250,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.584,0.617,1.300,0.000,0.610,0.150,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.815,1.665,5.300,0.000,4.184,0.550,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.989,0.446,28.300,0.000,27.560,0.015,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.719,0.842,3.700,0.000,1.026,0.223,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,46.956,0.657,1.700,0.000,0.990,0.160,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.578,1.225,2.200,0.000,1.018,0.528,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.357,0.880,1.600,0.000,1.055,0.423,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,46.947,0.830,1.600,0.000,1.019,0.331,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.355,0.740,1.300,0.000,0.785,0.249,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.581,1.757,5.300,0.000,4.299,0.967,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,14.923,0.526,28.300,0.000,27.660,0.115,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.488,1.169,3.700,0.000,1.310,0.621,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,46.827,0.594,1.700,0.000,1.095,0.113,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.066,1.363,2.200,0.000,1.741,0.832,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.352,0.884,1.600,0.000,1.060,0.427,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,46.942,0.836,1.600,0.000,1.024,0.336,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.576,0.735,1.300,0.000,0.656,0.204,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.635,1.651,5.300,0.000,4.285,0.848,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.887,0.527,28.300,0.000,27.688,0.115,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,46.657,1.205,3.700,0.000,1.179,0.666,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,5.148,0.228,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.770,0.243,1.700,0.000,0.348,0.058,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.690,0.539,2.200,0.000,0.666,0.344,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.894,0.319,1.600,0.000,0.358,0.151,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.742,0.290,1.600,0.000,0.374,0.106,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.953,0.237,1.300,0.000,0.241,0.074,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.423,0.676,5.300,0.000,1.645,0.346,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,20.997,0.163,28.300,0.000,26.078,0.009,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.590,0.293,3.700,0.000,0.432,0.102,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.802,0.236,1.700,0.000,0.325,0.047,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.963,0.382,2.200,0.000,0.370,0.196,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.901,0.321,1.600,0.000,0.324,0.148,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.850,0.287,1.600,0.000,0.282,0.118,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.963,0.203,1.300,0.000,0.237,0.046,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.572,0.571,5.300,0.000,1.554,0.257,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.048,0.158,28.300,0.000,26.030,0.007,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.642,0.281,3.700,0.000,0.385,0.087,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.719,0.227,1.700,0.000,0.388,0.048,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.930,0.410,2.200,0.000,0.383,0.210,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.854,0.322,1.600,0.000,0.421,0.165,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.730,0.297,1.600,0.000,0.385,0.116,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.883,0.250,1.300,0.000,0.300,0.086,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.451,0.639,5.300,0.000,1.697,0.382,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.018,0.187,28.300,0.000,26.067,0.040,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.537,0.417,3.700,0.000,0.507,0.246,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.697,0.207,1.700,0.000,0.401,0.034,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.757,0.463,2.200,0.000,0.638,0.310,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.850,0.326,1.600,0.000,0.425,0.168,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.726,0.288,1.600,0.000,0.389,0.076,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.935,0.246,1.300,0.000,0.272,0.078,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.523,0.613,5.300,0.000,1.600,0.352,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.013,0.190,28.300,0.000,26.071,0.041,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.614,0.413,3.700,0.000,0.441,0.245,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.815,0.092,none,none,none,none,69066,none,extraction (final)
