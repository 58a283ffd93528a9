# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,5.007,0.698,1.700,0.000,0.879,0.148,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,4.764,1.599,2.200,0.000,1.612,0.898,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,5.456,0.789,1.600,0.000,0.840,0.326,15,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,5.123,0.670,1.600,0.000,0.668,0.155,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,5.566,0.644,1.300,0.000,0.561,0.139,33,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,1.091,1.848,5.300,0.000,4.727,0.869,526,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,4.987,1.629,1.900,0.000,1.368,0.918,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,1.921,0.497,4.900,0.000,4.253,-0.027,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.454,1.462,3.700,0.000,1.073,0.854,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,5.230,0.599,1.700,0.000,0.732,0.098,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,5.329,1.264,2.200,0.000,1.035,0.551,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,5.436,0.814,1.600,0.000,0.857,0.353,15,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,5.138,0.766,1.600,0.000,0.928,0.239,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,5.578,0.625,1.300,0.000,0.566,0.147,33,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,1.694,1.567,5.300,0.000,4.399,0.701,419,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,4.946,1.667,1.900,0.000,1.412,0.958,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,1.971,0.494,4.900,0.000,4.228,-0.022,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,3.638,1.493,3.700,0.000,1.926,0.854,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,5.103,0.614,1.700,0.000,0.804,0.107,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,5.282,1.282,2.200,0.000,1.054,0.538,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,5.327,0.812,1.600,0.000,1.013,0.349,15,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,5.217,0.669,1.600,0.000,0.602,0.201,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,5.341,0.677,1.300,0.000,0.741,0.164,33,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,1.360,1.982,5.300,0.000,4.856,1.078,516,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.169,1.464,1.900,0.000,1.096,0.672,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.814,0.592,4.900,0.000,4.393,0.090,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,3.875,1.599,3.700,0.000,1.652,0.818,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,5.160,0.575,1.700,0.000,0.869,0.080,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,4.977,1.368,2.200,0.000,1.548,0.824,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,5.324,0.816,1.600,0.000,1.017,0.353,15,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,5.312,0.665,1.600,0.000,0.532,0.199,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,5.426,0.667,1.300,0.000,0.675,0.160,33,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,0.844,1.670,5.300,0.000,4.983,0.837,419,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.166,1.467,1.900,0.000,1.099,0.675,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.824,0.599,4.900,0.000,4.382,0.092,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,3.755,2.021,3.700,0.000,1.848,0.771,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.226,0.250,none,none,none,none,54994,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.595,0.240,1.700,0.000,0.366,0.073,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,6.528,0.527,2.200,0.000,0.589,0.315,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.730,0.322,1.600,0.000,0.346,0.170,15,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.592,0.256,1.600,0.000,0.391,0.069,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.770,0.243,1.300,0.000,0.235,0.061,33,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,5.305,0.609,5.300,0.000,1.658,0.315,526,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.537,0.606,1.900,0.000,0.518,0.334,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,3.002,0.197,4.900,0.000,4.073,0.004,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.461,0.500,3.700,0.000,0.394,0.337,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.673,0.231,1.700,0.000,0.315,0.048,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,6.730,0.409,2.200,0.000,0.381,0.191,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.714,0.342,1.600,0.000,0.359,0.186,15,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.650,0.290,1.600,0.000,0.376,0.100,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.737,0.258,1.300,0.000,0.262,0.085,33,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.384,0.501,5.300,0.000,1.650,0.231,419,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.514,0.628,1.900,0.000,0.541,0.356,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.034,0.193,4.900,0.000,4.056,0.003,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.193,0.504,3.700,0.000,0.672,0.330,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.629,0.198,1.700,0.000,0.339,0.043,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,6.705,0.420,2.200,0.000,0.401,0.195,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.688,0.336,1.600,0.000,0.428,0.181,15,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.687,0.264,1.600,0.000,0.247,0.075,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.689,0.257,1.300,0.000,0.304,0.071,33,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,5.264,0.650,5.300,0.000,1.809,0.368,516,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.599,0.550,1.900,0.000,0.427,0.252,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,2.987,0.219,4.900,0.000,4.107,0.036,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.266,0.486,3.700,0.000,0.588,0.271,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.642,0.205,1.700,0.000,0.369,0.050,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,6.598,0.452,2.200,0.000,0.564,0.287,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.684,0.340,1.600,0.000,0.432,0.184,15,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.722,0.265,1.600,0.000,0.219,0.092,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.702,0.255,1.300,0.000,0.299,0.065,33,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,5.205,0.556,5.300,0.000,1.760,0.305,419,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.597,0.553,1.900,0.000,0.429,0.255,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,2.988,0.226,4.900,0.000,4.105,0.040,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.190,0.636,3.700,0.000,0.735,0.252,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.443,0.081,none,none,none,none,54994,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.197,0.698,1.700,0.000,0.879,0.148,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,46.954,1.599,2.200,0.000,1.612,0.898,1,top,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.645,0.789,1.600,0.000,0.840,0.326,15,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,47.313,0.670,1.600,0.000,0.668,0.155,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,47.756,0.644,1.300,0.000,0.561,0.138,33,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,43.281,1.848,5.300,0.000,4.727,0.869,526,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,18.209,0.497,28.300,0.000,27.327,-0.027,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.644,1.462,3.700,0.000,1.073,0.854,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,47.420,0.599,1.700,0.000,0.732,0.098,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,47.519,1.264,2.200,0.000,1.035,0.551,1,top,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,47.626,0.814,1.600,0.000,0.857,0.353,15,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,47.328,0.766,1.600,0.000,0.928,0.239,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,47.768,0.625,1.300,0.000,0.566,0.147,33,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.884,1.567,5.300,0.000,4.399,0.701,419,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,18.132,0.494,28.300,0.000,27.376,-0.022,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,45.828,1.493,3.700,0.000,1.926,0.854,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,47.293,0.614,1.700,0.000,0.804,0.107,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,47.472,1.282,2.200,0.000,1.054,0.538,1,top,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,47.517,0.812,1.600,0.000,1.014,0.349,15,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,47.406,0.669,1.600,0.000,0.602,0.201,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.531,0.677,1.300,0.000,0.741,0.164,33,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,43.550,1.982,5.300,0.000,4.856,1.078,516,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,18.189,0.592,28.300,0.000,27.374,0.090,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,46.065,1.599,3.700,0.000,1.652,0.818,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,47.350,0.575,1.700,0.000,0.869,0.080,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,47.167,1.368,2.200,0.000,1.548,0.824,1,top,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,47.513,0.816,1.600,0.000,1.018,0.353,15,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,47.502,0.665,1.600,0.000,0.532,0.199,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,47.616,0.667,1.300,0.000,0.675,0.160,33,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,43.034,1.670,5.300,0.000,4.983,0.837,419,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,18.205,0.599,28.300,0.000,27.367,0.092,4038,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,45.945,2.021,3.700,0.000,1.848,0.771,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,4.842,0.250,none,none,none,none,69066,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.785,0.240,1.700,0.000,0.366,0.073,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,48.718,0.527,2.200,0.000,0.589,0.315,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.920,0.322,1.600,0.000,0.346,0.170,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.782,0.256,1.600,0.000,0.391,0.069,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.960,0.243,1.300,0.000,0.236,0.061,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.495,0.609,5.300,0.000,1.658,0.315,526,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,22.065,0.197,28.300,0.000,25.942,0.004,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.651,0.500,3.700,0.000,0.394,0.337,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.863,0.231,1.700,0.000,0.315,0.048,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,48.920,0.409,2.200,0.000,0.381,0.191,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.904,0.342,1.600,0.000,0.359,0.186,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.840,0.290,1.600,0.000,0.376,0.100,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.927,0.258,1.300,0.000,0.262,0.085,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.574,0.501,5.300,0.000,1.650,0.231,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,22.105,0.193,28.300,0.000,25.895,0.003,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.383,0.504,3.700,0.000,0.672,0.330,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.819,0.198,1.700,0.000,0.339,0.043,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,48.895,0.420,2.200,0.000,0.401,0.195,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.878,0.336,1.600,0.000,0.428,0.181,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.877,0.264,1.600,0.000,0.247,0.075,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.879,0.257,1.300,0.000,0.304,0.071,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.454,0.650,5.300,0.000,1.809,0.368,516,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,21.988,0.219,28.300,0.000,26.025,0.036,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.456,0.486,3.700,0.000,0.588,0.271,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.832,0.205,1.700,0.000,0.369,0.050,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,48.788,0.452,2.200,0.000,0.564,0.287,1,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.874,0.340,1.600,0.000,0.432,0.184,15,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.912,0.265,1.600,0.000,0.219,0.092,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.892,0.255,1.300,0.000,0.299,0.065,33,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.395,0.556,5.300,0.000,1.760,0.305,419,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,1.900,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,21.996,0.226,28.300,0.000,26.021,0.040,4038,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.380,0.636,3.700,0.000,0.735,0.252,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.803,0.081,none,none,none,none,69066,none,extraction (final)
