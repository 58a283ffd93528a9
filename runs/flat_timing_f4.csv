# flat_timing_f4.csv: run F4 of make flat-timing FLAT_STAGE=eco (flow/fie_top/flat_timing.tcl), the placed contexts of release 1.1
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.529,0.465,2.500,0.000,1.277,-0.019,25,top,estimate (eco)
func,slow_1p08V_125C,u_part0,sts,out,4.633,1.642,2.800,0.000,1.778,0.976,1,top,estimate (eco)
func,slow_1p08V_125C,u_part0,win,in,4.977,0.953,2.500,0.000,1.045,0.422,15,top,estimate (eco)
func,slow_1p08V_125C,u_part0,pix,in,4.852,0.699,2.400,0.000,1.139,0.136,19,top,estimate (eco)
func,slow_1p08V_125C,u_part0,xin,in,5.512,0.603,1.800,0.000,0.509,0.081,33,top,estimate (eco)
func,slow_1p08V_125C,u_part0,xout,out,1.901,1.888,5.100,0.000,4.005,1.102,526,top,estimate (eco)
func,slow_1p08V_125C,u_part0,rst_n,in,5.452,1.211,3.300,0.000,1.096,0.676,1,top,estimate (eco)
func,slow_1p08V_125C,u_part0,scan,in,1.910,0.702,6.100,0.000,4.427,0.116,2,port,estimate (eco)
func,slow_1p08V_125C,u_part0,scan,out,4.645,1.163,3.200,0.000,1.291,0.365,2,top,estimate (eco)
func,slow_1p08V_125C,u_part1,ctl,in,4.907,0.490,2.500,0.000,0.893,0.001,25,top,estimate (eco)
func,slow_1p08V_125C,u_part1,sts,out,5.284,1.324,2.800,0.000,1.130,0.659,1,top,estimate (eco)
func,slow_1p08V_125C,u_part1,win,in,4.935,0.997,2.500,0.000,1.086,0.458,15,top,estimate (eco)
func,slow_1p08V_125C,u_part1,pix,in,5.381,0.626,2.400,0.000,0.621,0.056,19,top,estimate (eco)
func,slow_1p08V_125C,u_part1,xin,in,5.707,0.496,1.800,0.000,0.371,-0.026,33,top,estimate (eco)
func,slow_1p08V_125C,u_part1,xout,out,1.400,1.632,5.100,0.000,4.505,0.710,419,top,estimate (eco)
func,slow_1p08V_125C,u_part1,rst_n,in,5.417,1.245,3.300,0.000,1.131,0.710,1,top,estimate (eco)
func,slow_1p08V_125C,u_part1,scan,in,1.886,0.716,6.100,0.000,4.450,0.130,2,port,estimate (eco)
func,slow_1p08V_125C,u_part1,scan,out,3.689,1.501,3.200,0.000,2.322,0.477,2,top,estimate (eco)
func,slow_1p08V_125C,u_part2,ctl,in,4.695,0.464,2.500,0.000,1.113,-0.020,25,top,estimate (eco)
func,slow_1p08V_125C,u_part2,sts,out,5.283,1.298,2.800,0.000,1.132,0.635,1,top,estimate (eco)
func,slow_1p08V_125C,u_part2,win,in,4.994,0.698,2.500,0.000,1.029,0.004,15,top,estimate (eco)
func,slow_1p08V_125C,u_part2,pix,in,4.834,0.720,2.400,0.000,1.156,0.154,19,top,estimate (eco)
func,slow_1p08V_125C,u_part2,xin,in,5.346,0.677,1.800,0.000,0.867,0.076,33,top,estimate (eco)
func,slow_1p08V_125C,u_part2,xout,out,1.357,1.908,5.100,0.000,4.452,1.080,516,top,estimate (eco)
func,slow_1p08V_125C,u_part2,rst_n,in,5.432,1.229,3.300,0.000,1.116,0.694,1,top,estimate (eco)
func,slow_1p08V_125C,u_part2,scan,in,1.722,0.855,6.100,0.000,4.622,0.286,2,port,estimate (eco)
func,slow_1p08V_125C,u_part2,scan,out,4.106,1.754,3.200,0.000,1.868,0.868,2,top,estimate (eco)
func,slow_1p08V_125C,u_part3,ctl,in,4.705,0.464,2.500,0.000,1.089,-0.021,25,top,estimate (eco)
func,slow_1p08V_125C,u_part3,sts,out,4.830,1.415,2.800,0.000,1.707,0.879,1,top,estimate (eco)
func,slow_1p08V_125C,u_part3,win,in,4.989,0.703,2.500,0.000,1.034,0.008,15,top,estimate (eco)
func,slow_1p08V_125C,u_part3,pix,in,4.829,0.725,2.400,0.000,1.161,0.159,19,top,estimate (eco)
func,slow_1p08V_125C,u_part3,xin,in,5.469,0.636,1.800,0.000,0.547,0.046,33,top,estimate (eco)
func,slow_1p08V_125C,u_part3,xout,out,2.081,1.867,5.100,0.000,3.913,0.916,419,top,estimate (eco)
func,slow_1p08V_125C,u_part3,rst_n,in,5.428,1.234,3.300,0.000,1.120,0.699,1,top,estimate (eco)
func,slow_1p08V_125C,u_part3,scan,in,1.717,0.858,6.100,0.000,4.624,0.287,2,port,estimate (eco)
func,slow_1p08V_125C,u_part3,scan,out,1.277,2.163,3.200,0.000,3.871,1.227,2,top,estimate (eco)
func,slow_1p08V_125C,all,all,all,0.177,0.088,none,none,none,none,54994,none,estimate (eco)
func,fast_1p32V_m40C,u_part0,ctl,in,6.396,0.121,2.500,0.000,0.525,-0.054,25,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,sts,out,6.350,0.652,2.800,0.000,0.758,0.438,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,win,in,6.573,0.329,2.500,0.000,0.411,0.093,15,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,pix,in,6.528,0.212,2.400,0.000,0.469,0.010,19,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,xin,in,6.798,0.182,1.800,0.000,0.195,-0.002,33,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,xout,out,5.190,0.758,5.100,0.000,1.754,0.497,526,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.751,0.398,3.300,0.000,0.398,0.220,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part0,scan,in,2.906,0.258,6.100,0.000,4.182,0.088,2,port,estimate (eco)
func,fast_1p32V_m40C,u_part0,scan,out,6.372,0.408,3.200,0.000,0.565,0.189,2,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,ctl,in,6.548,0.145,2.500,0.000,0.366,-0.041,25,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,sts,out,6.620,0.515,2.800,0.000,0.490,0.302,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,win,in,6.533,0.369,2.500,0.000,0.449,0.128,15,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,pix,in,6.741,0.192,2.400,0.000,0.261,-0.010,19,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,xin,in,6.851,0.142,1.800,0.000,0.183,-0.042,33,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,xout,out,5.113,0.620,5.100,0.000,1.864,0.318,419,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.716,0.432,3.300,0.000,0.432,0.252,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part1,scan,in,2.893,0.279,6.100,0.000,4.196,0.108,2,port,estimate (eco)
func,fast_1p32V_m40C,u_part1,scan,out,5.929,0.517,3.200,0.000,1.037,0.214,2,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,ctl,in,6.458,0.126,2.500,0.000,0.464,-0.048,25,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,sts,out,6.607,0.511,2.800,0.000,0.503,0.299,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,win,in,6.591,0.190,2.500,0.000,0.394,-0.039,15,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,pix,in,6.511,0.231,2.400,0.000,0.484,-0.020,19,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,xin,in,6.703,0.205,1.800,0.000,0.328,-0.007,33,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,xout,out,5.042,0.739,5.100,0.000,1.952,0.492,516,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.732,0.416,3.300,0.000,0.416,0.236,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part2,scan,in,2.863,0.301,6.100,0.000,4.244,0.146,2,port,estimate (eco)
func,fast_1p32V_m40C,u_part2,scan,out,6.068,0.655,3.200,0.000,0.883,0.402,2,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,ctl,in,6.467,0.127,2.500,0.000,0.449,-0.048,25,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,sts,out,6.438,0.557,2.800,0.000,0.717,0.392,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,win,in,6.587,0.195,2.500,0.000,0.398,-0.035,15,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,pix,in,6.507,0.206,2.400,0.000,0.489,-0.038,19,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,xin,in,6.790,0.191,1.800,0.000,0.204,-0.018,33,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,xout,out,5.257,0.733,5.100,0.000,1.727,0.409,419,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.728,0.420,3.300,0.000,0.421,0.241,1,top,estimate (eco)
func,fast_1p32V_m40C,u_part3,scan,in,2.860,0.304,6.100,0.000,4.245,0.148,2,port,estimate (eco)
func,fast_1p32V_m40C,u_part3,scan,out,4.838,0.882,3.200,0.000,1.894,0.568,2,top,estimate (eco)
func,fast_1p32V_m40C,all,all,all,1.799,-0.023,none,none,none,none,54994,none,estimate (eco)
shift,slow_1p08V_125C,u_part0,ctl,in,46.719,0.465,2.500,0.000,1.277,-0.019,25,top,estimate (eco)
shift,slow_1p08V_125C,u_part0,sts,out,46.823,1.642,2.800,0.000,1.778,0.976,1,top,estimate (eco)
shift,slow_1p08V_125C,u_part0,win,in,47.167,0.953,2.500,0.000,1.046,0.422,15,top,estimate (eco)
shift,slow_1p08V_125C,u_part0,pix,in,47.042,0.699,2.400,0.000,1.139,0.136,19,top,estimate (eco)
shift,slow_1p08V_125C,u_part0,xin,in,47.702,0.603,1.800,0.000,0.509,0.080,33,top,estimate (eco)
shift,slow_1p08V_125C,u_part0,xout,out,44.091,1.888,5.100,0.000,4.005,1.102,526,top,estimate (eco)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,slow_1p08V_125C,u_part0,scan,in,18.400,0.702,28.100,0.000,27.162,0.116,4038,port,estimate (eco)
shift,slow_1p08V_125C,u_part0,scan,out,46.835,1.163,3.200,0.000,1.291,0.365,2,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,ctl,in,47.097,0.490,2.500,0.000,0.893,0.001,25,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,sts,out,47.474,1.324,2.800,0.000,1.130,0.659,1,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,win,in,47.125,0.997,2.500,0.000,1.086,0.458,15,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,pix,in,47.571,0.626,2.400,0.000,0.621,0.056,19,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,xin,in,47.897,0.496,1.800,0.000,0.371,-0.026,33,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,xout,out,43.590,1.632,5.100,0.000,4.505,0.710,419,top,estimate (eco)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,slow_1p08V_125C,u_part1,scan,in,17.966,0.716,28.100,0.000,27.577,0.130,4038,port,estimate (eco)
shift,slow_1p08V_125C,u_part1,scan,out,45.879,1.501,3.200,0.000,2.322,0.477,2,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,ctl,in,46.885,0.464,2.500,0.000,1.113,-0.020,25,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,sts,out,47.473,1.298,2.800,0.000,1.132,0.635,1,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,win,in,47.184,0.698,2.500,0.000,1.029,0.004,15,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,pix,in,47.024,0.720,2.400,0.000,1.156,0.154,19,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,xin,in,47.536,0.677,1.800,0.000,0.867,0.076,33,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,xout,out,43.547,1.908,5.100,0.000,4.452,1.080,516,top,estimate (eco)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,slow_1p08V_125C,u_part2,scan,in,18.255,0.855,28.100,0.000,27.327,0.286,4038,port,estimate (eco)
shift,slow_1p08V_125C,u_part2,scan,out,46.296,1.754,3.200,0.000,1.868,0.868,2,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,ctl,in,46.894,0.464,2.500,0.000,1.089,-0.021,25,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,sts,out,47.020,1.415,2.800,0.000,1.707,0.879,1,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,win,in,47.179,0.703,2.500,0.000,1.034,0.008,15,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,pix,in,47.019,0.725,2.400,0.000,1.161,0.159,19,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,xin,in,47.658,0.636,1.800,0.000,0.547,0.046,33,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,xout,out,44.271,1.867,5.100,0.000,3.913,0.916,419,top,estimate (eco)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,slow_1p08V_125C,u_part3,scan,in,18.192,0.858,28.100,0.000,27.372,0.287,4038,port,estimate (eco)
shift,slow_1p08V_125C,u_part3,scan,out,43.467,2.162,3.200,0.000,3.871,1.227,2,top,estimate (eco)
shift,slow_1p08V_125C,all,all,all,5.262,0.088,none,none,none,none,69066,none,estimate (eco)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.586,0.121,2.500,0.000,0.525,-0.054,25,top,estimate (eco)
shift,fast_1p32V_m40C,u_part0,sts,out,48.540,0.652,2.800,0.000,0.758,0.438,1,top,estimate (eco)
shift,fast_1p32V_m40C,u_part0,win,in,48.763,0.329,2.500,0.000,0.411,0.093,15,top,estimate (eco)
shift,fast_1p32V_m40C,u_part0,pix,in,48.718,0.212,2.400,0.000,0.469,0.010,19,top,estimate (eco)
shift,fast_1p32V_m40C,u_part0,xin,in,48.988,0.182,1.800,0.000,0.195,-0.002,33,top,estimate (eco)
shift,fast_1p32V_m40C,u_part0,xout,out,47.380,0.758,5.100,0.000,1.754,0.497,526,top,estimate (eco)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,fast_1p32V_m40C,u_part0,scan,in,21.882,0.258,28.100,0.000,26.083,0.088,4038,port,estimate (eco)
shift,fast_1p32V_m40C,u_part0,scan,out,48.562,0.408,3.200,0.000,0.565,0.189,2,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.738,0.145,2.500,0.000,0.366,-0.041,25,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,sts,out,48.810,0.515,2.800,0.000,0.490,0.302,1,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,win,in,48.723,0.368,2.500,0.000,0.449,0.128,15,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,pix,in,48.931,0.192,2.400,0.000,0.261,-0.010,19,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,xin,in,49.041,0.142,1.800,0.000,0.183,-0.042,33,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,xout,out,47.303,0.620,5.100,0.000,1.864,0.318,419,top,estimate (eco)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,fast_1p32V_m40C,u_part1,scan,in,21.552,0.279,28.100,0.000,26.407,0.108,4038,port,estimate (eco)
shift,fast_1p32V_m40C,u_part1,scan,out,48.119,0.517,3.200,0.000,1.037,0.214,2,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.648,0.126,2.500,0.000,0.464,-0.048,25,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,sts,out,48.797,0.511,2.800,0.000,0.503,0.299,1,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,win,in,48.781,0.190,2.500,0.000,0.394,-0.039,15,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,pix,in,48.701,0.231,2.400,0.000,0.484,-0.020,19,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,xin,in,48.893,0.205,1.800,0.000,0.328,-0.007,33,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,xout,out,47.232,0.739,5.100,0.000,1.952,0.492,516,top,estimate (eco)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,fast_1p32V_m40C,u_part2,scan,in,21.727,0.301,28.100,0.000,26.245,0.146,4038,port,estimate (eco)
shift,fast_1p32V_m40C,u_part2,scan,out,48.258,0.655,3.200,0.000,0.883,0.402,2,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.657,0.127,2.500,0.000,0.449,-0.048,25,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,sts,out,48.628,0.557,2.800,0.000,0.717,0.392,1,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,win,in,48.777,0.195,2.500,0.000,0.398,-0.035,15,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,pix,in,48.697,0.206,2.400,0.000,0.489,-0.038,19,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,xin,in,48.980,0.191,1.800,0.000,0.204,-0.018,33,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,xout,out,47.447,0.733,5.100,0.000,1.727,0.409,419,top,estimate (eco)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,3.300,0.000,none,none,0,none,estimate (eco)
shift,fast_1p32V_m40C,u_part3,scan,in,21.698,0.304,28.100,0.000,26.268,0.148,4038,port,estimate (eco)
shift,fast_1p32V_m40C,u_part3,scan,out,47.028,0.882,3.200,0.000,1.894,0.568,2,top,estimate (eco)
shift,fast_1p32V_m40C,all,all,all,6.832,-0.023,none,none,none,none,69066,none,estimate (eco)
