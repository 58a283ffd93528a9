# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.981,0.701,1.700,0.000,0.834,0.191,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,5.058,1.552,2.200,0.000,1.371,0.876,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.339,0.825,1.600,0.000,0.785,0.363,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.741,0.741,1.600,0.000,1.004,0.258,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.467,0.637,1.300,0.000,0.537,0.160,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.241,1.901,5.300,0.000,4.632,1.078,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,5.515,1.193,1.900,0.000,0.894,0.511,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,2.065,0.593,4.900,0.000,4.249,0.171,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.619,1.078,3.700,0.000,0.773,0.540,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,5.089,0.695,1.700,0.000,0.727,0.190,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.554,1.072,2.200,0.000,0.999,0.474,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.319,0.890,1.600,0.000,0.803,0.408,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,4.972,0.797,1.600,0.000,0.839,0.281,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.542,0.614,1.300,0.000,0.494,0.149,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.601,1.430,5.300,0.000,4.163,0.470,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,5.376,1.320,1.900,0.000,1.040,0.644,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,2.085,0.575,4.900,0.000,4.240,0.156,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.404,1.058,3.700,0.000,1.105,0.516,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,4.970,0.701,1.700,0.000,0.909,0.195,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.350,1.257,2.200,0.000,1.063,0.507,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.336,0.886,1.600,0.000,0.955,0.389,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,5.172,0.668,1.600,0.000,0.876,0.192,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.445,0.662,1.300,0.000,0.551,0.184,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.072,1.778,5.300,0.000,4.615,0.911,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.375,1.320,1.900,0.000,1.039,0.643,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,2.007,0.626,4.900,0.000,4.342,0.212,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,4.207,1.388,3.700,0.000,1.315,0.716,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,4.955,0.614,1.700,0.000,0.820,0.132,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,5.454,1.109,2.200,0.000,1.154,0.617,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.334,0.889,1.600,0.000,0.958,0.392,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,5.169,0.672,1.600,0.000,0.879,0.196,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.487,0.638,1.300,0.000,0.523,0.149,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,1.326,1.785,5.300,0.000,4.566,0.705,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.372,1.323,1.900,0.000,1.042,0.646,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.978,0.547,4.900,0.000,4.370,0.117,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,3.463,2.147,3.700,0.000,2.725,0.798,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.354,0.228,none,none,none,none,54997,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.635,0.236,1.700,0.000,0.304,0.053,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.624,0.527,2.200,0.000,0.526,0.332,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.732,0.290,1.600,0.000,0.290,0.137,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.538,0.259,1.600,0.000,0.378,0.094,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.803,0.208,1.300,0.000,0.205,0.046,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.191,0.677,5.300,0.000,1.765,0.412,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.730,0.447,1.900,0.000,0.340,0.182,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.044,0.199,4.900,0.000,4.133,0.017,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.482,0.398,3.700,0.000,0.306,0.236,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.679,0.236,1.700,0.000,0.261,0.054,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.796,0.363,2.200,0.000,0.389,0.189,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.709,0.304,1.600,0.000,0.306,0.149,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.575,0.255,1.600,0.000,0.358,0.054,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.836,0.205,1.300,0.000,0.184,0.049,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.310,0.509,5.300,0.000,1.610,0.198,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.666,0.507,1.900,0.000,0.407,0.243,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.055,0.187,4.900,0.000,4.124,0.012,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.409,0.380,3.700,0.000,0.415,0.215,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.635,0.232,1.700,0.000,0.324,0.037,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.721,0.428,2.200,0.000,0.425,0.210,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.674,0.295,1.600,0.000,0.366,0.141,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.695,0.244,1.600,0.000,0.329,0.070,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.795,0.219,1.300,0.000,0.237,0.057,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.144,0.630,5.300,0.000,1.756,0.297,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.670,0.501,1.900,0.000,0.402,0.237,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,3.054,0.187,4.900,0.000,4.127,0.025,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.317,0.472,3.700,0.000,0.510,0.261,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.642,0.208,1.700,0.000,0.289,0.034,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.759,0.378,2.200,0.000,0.443,0.236,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.672,0.298,1.600,0.000,0.369,0.144,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.692,0.248,1.600,0.000,0.333,0.073,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.809,0.213,1.300,0.000,0.204,0.049,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.214,0.619,5.300,0.000,1.724,0.271,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.667,0.505,1.900,0.000,0.405,0.241,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,3.045,0.201,4.900,0.000,4.091,0.036,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.013,0.733,3.700,0.000,1.060,0.298,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.401,0.079,none,none,none,none,54997,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.171,0.701,1.700,0.000,0.834,0.191,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,47.248,1.552,2.200,0.000,1.371,0.876,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.528,0.825,1.600,0.000,0.785,0.363,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,46.931,0.741,1.600,0.000,1.004,0.258,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.656,0.637,1.300,0.000,0.537,0.160,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.431,1.901,5.300,0.000,4.632,1.078,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,14.738,0.593,28.300,0.000,27.727,0.171,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.809,1.078,3.700,0.000,0.773,0.540,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.279,0.695,1.700,0.000,0.727,0.190,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.744,1.072,2.200,0.000,0.999,0.474,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.508,0.890,1.600,0.000,0.803,0.408,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.162,0.797,1.600,0.000,0.839,0.281,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.732,0.614,1.300,0.000,0.494,0.149,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.791,1.430,5.300,0.000,4.163,0.470,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,14.874,0.575,28.300,0.000,27.587,0.156,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.594,1.058,3.700,0.000,1.105,0.516,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.160,0.701,1.700,0.000,0.909,0.195,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.540,1.256,2.200,0.000,1.063,0.507,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.526,0.886,1.600,0.000,0.955,0.389,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.362,0.668,1.600,0.000,0.876,0.192,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.634,0.662,1.300,0.000,0.551,0.184,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.262,1.778,5.300,0.000,4.615,0.911,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,14.766,0.626,28.300,0.000,27.766,0.212,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.397,1.388,3.700,0.000,1.315,0.716,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.145,0.613,1.700,0.000,0.820,0.132,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.644,1.109,2.200,0.000,1.154,0.617,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.524,0.889,1.600,0.000,0.958,0.392,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.359,0.672,1.600,0.000,0.879,0.196,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.676,0.637,1.300,0.000,0.524,0.149,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.516,1.785,5.300,0.000,4.566,0.705,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,14.793,0.547,28.300,0.000,27.751,0.117,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,45.653,2.147,3.700,0.000,2.725,0.798,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,5.340,0.228,none,none,none,none,69071,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.825,0.236,1.700,0.000,0.304,0.053,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.814,0.527,2.200,0.000,0.526,0.332,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.922,0.290,1.600,0.000,0.290,0.137,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.728,0.259,1.600,0.000,0.378,0.094,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.993,0.208,1.300,0.000,0.205,0.046,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.381,0.677,5.300,0.000,1.765,0.412,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,21.024,0.199,28.300,0.000,26.029,0.017,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.672,0.398,3.700,0.000,0.306,0.236,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.869,0.236,1.700,0.000,0.261,0.054,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.986,0.363,2.200,0.000,0.389,0.189,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.899,0.304,1.600,0.000,0.306,0.149,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.765,0.255,1.600,0.000,0.358,0.054,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,49.026,0.205,1.300,0.000,0.184,0.049,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.500,0.509,5.300,0.000,1.610,0.198,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,21.088,0.187,28.300,0.000,25.965,0.012,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.599,0.380,3.700,0.000,0.415,0.215,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.825,0.232,1.700,0.000,0.324,0.037,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.911,0.428,2.200,0.000,0.425,0.210,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.864,0.295,1.600,0.000,0.366,0.141,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.885,0.244,1.600,0.000,0.329,0.070,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.985,0.219,1.300,0.000,0.237,0.057,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.334,0.630,5.300,0.000,1.756,0.297,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.023,0.187,28.300,0.000,26.046,0.025,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.507,0.472,3.700,0.000,0.510,0.261,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.832,0.208,1.700,0.000,0.289,0.034,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.949,0.378,2.200,0.000,0.443,0.236,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.862,0.298,1.600,0.000,0.369,0.144,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.882,0.248,1.600,0.000,0.333,0.073,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.999,0.213,1.300,0.000,0.204,0.049,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.404,0.619,5.300,0.000,1.724,0.271,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.031,0.201,28.300,0.000,26.043,0.036,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.203,0.733,3.700,0.000,1.060,0.298,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.903,0.079,none,none,none,none,69071,none,extraction (final)
