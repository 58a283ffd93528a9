# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,5.083,0.613,1.700,0.000,0.890,0.024,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,4.731,1.657,2.200,0.000,1.661,0.978,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.608,0.826,1.600,0.000,0.712,0.216,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,5.029,0.652,1.600,0.000,1.018,0.139,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.497,0.620,1.300,0.000,0.547,0.104,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.035,1.920,5.300,0.000,5.181,0.932,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.663,1.011,1.900,0.000,0.660,0.278,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,1.757,0.728,4.900,0.000,4.451,0.179,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.279,1.143,3.700,0.000,1.199,0.405,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,5.247,0.620,1.700,0.000,0.785,0.033,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.251,1.339,2.200,0.000,1.102,0.617,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.589,0.843,1.600,0.000,0.728,0.229,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,5.000,0.751,1.600,0.000,1.176,0.194,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.621,0.589,1.300,0.000,0.459,0.040,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.990,1.535,5.300,0.000,4.238,0.768,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.303,1.338,1.900,0.000,0.990,0.577,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,1.860,0.625,4.900,0.000,4.375,0.094,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.200,1.080,3.700,0.000,1.266,0.347,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,5.030,0.543,1.700,0.000,0.933,-0.029,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.240,1.320,2.200,0.000,1.103,0.586,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.323,0.855,1.600,0.000,0.965,0.330,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,5.237,0.624,1.600,0.000,0.564,0.107,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.449,0.646,1.300,0.000,0.603,0.129,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,0.746,1.752,5.300,0.000,4.932,0.844,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.651,1.023,1.900,0.000,0.671,0.288,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.856,0.593,4.900,0.000,4.402,0.077,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.092,1.326,3.700,0.000,1.434,0.672,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,5.011,0.588,1.700,0.000,1.042,0.016,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,4.928,1.442,2.200,0.000,1.608,0.910,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.319,0.859,1.600,0.000,0.969,0.334,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,5.261,0.627,1.600,0.000,0.722,0.111,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.513,0.608,1.300,0.000,0.657,0.119,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,0.914,1.627,5.300,0.000,4.829,0.851,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.375,1.273,1.900,0.000,0.947,0.538,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.889,0.600,4.900,0.000,4.370,0.086,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,3.483,2.097,3.700,0.000,2.627,0.861,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.187,0.241,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.673,0.172,1.700,0.000,0.321,-0.004,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.468,0.596,2.200,0.000,0.650,0.389,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.791,0.256,1.600,0.000,0.269,0.080,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.668,0.207,1.600,0.000,0.349,0.013,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.822,0.192,1.300,0.000,0.182,0.010,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.089,0.686,5.300,0.000,1.974,0.385,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.802,0.361,1.900,0.000,0.240,0.081,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,2.968,0.245,4.900,0.000,4.126,0.060,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.348,0.386,3.700,0.000,0.477,0.177,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.727,0.147,1.700,0.000,0.291,-0.016,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.656,0.487,2.200,0.000,0.451,0.267,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.777,0.274,1.600,0.000,0.281,0.093,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.636,0.223,1.600,0.000,0.416,0.037,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.822,0.178,1.300,0.000,0.202,-0.014,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.436,0.555,5.300,0.000,1.633,0.319,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.679,0.473,1.900,0.000,0.356,0.187,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.002,0.219,4.900,0.000,4.100,0.040,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.318,0.366,3.700,0.000,0.503,0.158,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.646,0.158,1.700,0.000,0.343,-0.010,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.645,0.482,2.200,0.000,0.459,0.260,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.721,0.282,1.600,0.000,0.362,0.116,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.743,0.193,1.600,0.000,0.252,0.014,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.734,0.208,1.300,0.000,0.277,0.023,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.179,0.632,5.300,0.000,1.714,0.346,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.792,0.371,1.900,0.000,0.248,0.089,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,3.008,0.205,4.900,0.000,4.097,0.019,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.292,0.467,3.700,0.000,0.547,0.283,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.659,0.155,1.700,0.000,0.370,-0.010,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.533,0.527,2.200,0.000,0.631,0.366,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.717,0.286,1.600,0.000,0.366,0.120,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.738,0.198,1.600,0.000,0.257,0.018,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.771,0.190,1.300,0.000,0.244,0.018,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.238,0.614,5.300,0.000,1.677,0.358,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.695,0.459,1.900,0.000,0.350,0.181,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,3.017,0.201,4.900,0.000,4.089,0.024,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.025,0.729,3.700,0.000,1.028,0.339,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.396,0.075,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.273,0.613,1.700,0.000,0.890,0.024,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,46.921,1.657,2.200,0.000,1.661,0.978,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.798,0.826,1.600,0.000,0.712,0.216,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,47.219,0.652,1.600,0.000,1.018,0.139,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.687,0.620,1.300,0.000,0.547,0.104,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.225,1.920,5.300,0.000,5.181,0.932,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,17.094,0.728,28.300,0.000,28.033,0.179,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.469,1.143,3.700,0.000,1.199,0.405,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.437,0.620,1.700,0.000,0.785,0.033,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.441,1.339,2.200,0.000,1.102,0.617,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.779,0.843,1.600,0.000,0.728,0.229,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.190,0.750,1.600,0.000,1.176,0.194,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.811,0.589,1.300,0.000,0.459,0.040,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,44.180,1.535,5.300,0.000,4.238,0.768,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,16.884,0.625,28.300,0.000,28.248,0.094,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.390,1.080,3.700,0.000,1.266,0.347,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.220,0.543,1.700,0.000,0.933,-0.029,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.430,1.320,2.200,0.000,1.103,0.586,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.513,0.855,1.600,0.000,0.965,0.330,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.426,0.624,1.600,0.000,0.564,0.107,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.639,0.646,1.300,0.000,0.603,0.129,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,42.936,1.752,5.300,0.000,4.932,0.844,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,16.986,0.593,28.300,0.000,28.161,0.077,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.282,1.326,3.700,0.000,1.434,0.672,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.201,0.588,1.700,0.000,1.042,0.016,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.118,1.442,2.200,0.000,1.608,0.910,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.509,0.859,1.600,0.000,0.969,0.334,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.451,0.627,1.600,0.000,0.722,0.111,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.703,0.608,1.300,0.000,0.657,0.119,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.104,1.627,5.300,0.000,4.829,0.851,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,16.984,0.600,28.300,0.000,28.163,0.086,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,45.673,2.097,3.700,0.000,2.627,0.861,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,5.086,0.241,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.862,0.172,1.700,0.000,0.321,-0.004,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.658,0.596,2.200,0.000,0.650,0.389,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.981,0.256,1.600,0.000,0.269,0.080,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.858,0.207,1.600,0.000,0.349,0.013,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,49.012,0.192,1.300,0.000,0.182,0.010,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.279,0.686,5.300,0.000,1.974,0.385,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,21.674,0.245,28.300,0.000,26.160,0.060,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.538,0.386,3.700,0.000,0.477,0.177,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.916,0.147,1.700,0.000,0.291,-0.016,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.846,0.487,2.200,0.000,0.451,0.267,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.967,0.274,1.600,0.000,0.281,0.093,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.826,0.223,1.600,0.000,0.416,0.037,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,49.012,0.178,1.300,0.000,0.202,-0.014,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.626,0.555,5.300,0.000,1.633,0.319,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.652,0.219,28.300,0.000,26.183,0.040,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.508,0.366,3.700,0.000,0.503,0.158,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.836,0.158,1.700,0.000,0.343,-0.010,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.835,0.482,2.200,0.000,0.459,0.260,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.911,0.282,1.600,0.000,0.362,0.116,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.933,0.193,1.600,0.000,0.252,0.014,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.924,0.208,1.300,0.000,0.277,0.023,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.369,0.632,5.300,0.000,1.714,0.346,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.601,0.205,28.300,0.000,26.237,0.019,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.482,0.467,3.700,0.000,0.547,0.283,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.848,0.155,1.700,0.000,0.370,-0.010,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.723,0.527,2.200,0.000,0.631,0.366,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.907,0.286,1.600,0.000,0.366,0.120,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.928,0.198,1.600,0.000,0.257,0.018,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.961,0.190,1.300,0.000,0.244,0.018,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.428,0.614,5.300,0.000,1.677,0.358,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.599,0.201,28.300,0.000,26.240,0.024,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.215,0.729,3.700,0.000,1.028,0.339,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.839,0.075,none,none,none,none,69066,none,extraction (final)
