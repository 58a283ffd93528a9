# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)
mode,corner,instance,port_group,direction,setup_slack_ns,hold_slack_ns,budget_max_ns,budget_min_ns,outside_max_ns,outside_min_ns,endpoints,other_end,top_parasitics
func,slow_1p08V_125C,u_part0,ctl,in,4.823,0.765,3.905,0.000,1.466,0.255,25,top,extraction (final)
func,slow_1p08V_125C,u_part0,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,slow_1p08V_125C,u_part0,win,in,4.866,0.796,3.905,0.000,1.519,0.292,30,top,extraction (final)
func,slow_1p08V_125C,u_part0,pix,in,4.195,0.912,3.905,0.000,1.979,0.269,19,top,extraction (final)
func,slow_1p08V_125C,u_part0,xin,in,4.425,0.788,3.905,0.000,1.529,0.199,65,top,extraction (final)
func,slow_1p08V_125C,u_part0,xout,out,0.662,1.787,3.905,0.000,4.890,0.797,670,top,extraction (final)
func,slow_1p08V_125C,u_part0,rst_n,in,4.917,1.735,3.905,0.000,1.627,1.175,1,top,extraction (final)
func,slow_1p08V_125C,u_part0,scan,in,1.860,0.811,3.905,0.000,4.533,0.231,2,port,extraction (final)
func,slow_1p08V_125C,u_part0,scan,out,4.653,1.314,3.905,0.000,0.767,0.602,2,top,extraction (final)
func,slow_1p08V_125C,u_part1,ctl,in,4.713,0.817,3.905,0.000,1.431,0.208,25,top,extraction (final)
func,slow_1p08V_125C,u_part1,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,slow_1p08V_125C,u_part1,win,in,4.756,0.832,3.905,0.000,1.312,0.267,30,top,extraction (final)
func,slow_1p08V_125C,u_part1,pix,in,4.181,1.165,3.905,0.000,1.993,0.567,19,top,extraction (final)
func,slow_1p08V_125C,u_part1,xin,in,4.533,0.916,3.905,0.000,1.513,0.363,65,top,extraction (final)
func,slow_1p08V_125C,u_part1,xout,out,0.921,1.698,3.905,0.000,4.781,0.784,661,top,extraction (final)
func,slow_1p08V_125C,u_part1,rst_n,in,4.901,1.751,3.905,0.000,1.643,1.190,1,top,extraction (final)
func,slow_1p08V_125C,u_part1,scan,in,1.953,0.706,3.905,0.000,4.441,0.159,2,port,extraction (final)
func,slow_1p08V_125C,u_part1,scan,out,4.059,1.259,3.905,0.000,1.253,0.342,2,top,extraction (final)
func,slow_1p08V_125C,u_part2,ctl,in,4.585,0.778,3.905,0.000,1.450,0.181,25,top,extraction (final)
func,slow_1p08V_125C,u_part2,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,slow_1p08V_125C,u_part2,win,in,3.591,2.116,3.905,0.000,2.347,1.521,30,top,extraction (final)
func,slow_1p08V_125C,u_part2,pix,in,3.711,1.648,3.905,0.000,2.771,1.042,19,top,extraction (final)
func,slow_1p08V_125C,u_part2,xin,in,4.948,0.945,3.905,0.000,1.140,0.387,65,top,extraction (final)
func,slow_1p08V_125C,u_part2,xout,out,0.458,1.482,3.905,0.000,5.788,0.439,661,top,extraction (final)
func,slow_1p08V_125C,u_part2,rst_n,in,5.092,1.570,3.905,0.000,1.496,1.052,1,top,extraction (final)
func,slow_1p08V_125C,u_part2,scan,in,1.240,1.277,3.905,0.000,4.922,0.614,2,port,extraction (final)
func,slow_1p08V_125C,u_part2,scan,out,3.589,1.297,3.905,0.000,1.641,0.359,2,top,extraction (final)
func,slow_1p08V_125C,u_part3,ctl,in,4.751,0.625,3.905,0.000,1.228,0.071,25,top,extraction (final)
func,slow_1p08V_125C,u_part3,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,slow_1p08V_125C,u_part3,win,in,3.620,2.117,3.905,0.000,2.323,1.522,30,top,extraction (final)
func,slow_1p08V_125C,u_part3,pix,in,3.704,1.511,3.905,0.000,2.777,0.872,19,top,extraction (final)
func,slow_1p08V_125C,u_part3,xin,in,4.734,1.164,3.905,0.000,1.310,0.538,65,top,extraction (final)
func,slow_1p08V_125C,u_part3,xout,out,0.424,1.352,3.905,0.000,5.184,0.330,661,top,extraction (final)
func,slow_1p08V_125C,u_part3,rst_n,in,5.087,1.576,3.905,0.000,1.501,1.058,1,top,extraction (final)
func,slow_1p08V_125C,u_part3,scan,in,1.174,1.339,3.905,0.000,5.120,0.588,2,port,extraction (final)
func,slow_1p08V_125C,u_part3,scan,out,4.681,1.191,3.905,0.000,0.783,0.545,2,top,extraction (final)
func,slow_1p08V_125C,all,all,all,0.120,0.204,none,none,none,none,70351,none,extraction (final)
func,fast_1p32V_m40C,u_part0,ctl,in,6.544,0.252,3.905,0.000,0.543,0.111,25,top,extraction (final)
func,fast_1p32V_m40C,u_part0,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,fast_1p32V_m40C,u_part0,win,in,6.547,0.288,3.905,0.000,0.424,0.121,30,top,extraction (final)
func,fast_1p32V_m40C,u_part0,pix,in,6.297,0.318,3.905,0.000,0.705,0.117,19,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xin,in,6.407,0.256,3.905,0.000,0.571,0.087,65,top,extraction (final)
func,fast_1p32V_m40C,u_part0,xout,out,4.952,0.578,3.905,0.000,2.085,0.284,670,top,extraction (final)
func,fast_1p32V_m40C,u_part0,rst_n,in,6.546,0.617,3.905,0.000,0.606,0.423,1,top,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,in,2.978,0.261,3.905,0.000,4.157,0.096,2,port,extraction (final)
func,fast_1p32V_m40C,u_part0,scan,out,6.543,0.436,3.905,0.000,0.270,0.207,2,top,extraction (final)
func,fast_1p32V_m40C,u_part1,ctl,in,6.509,0.297,3.905,0.000,0.532,0.124,25,top,extraction (final)
func,fast_1p32V_m40C,u_part1,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,fast_1p32V_m40C,u_part1,win,in,6.479,0.311,3.905,0.000,0.492,0.119,30,top,extraction (final)
func,fast_1p32V_m40C,u_part1,pix,in,6.286,0.412,3.905,0.000,0.715,0.185,19,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xin,in,6.475,0.285,3.905,0.000,0.536,0.129,65,top,extraction (final)
func,fast_1p32V_m40C,u_part1,xout,out,5.086,0.580,3.905,0.000,1.834,0.311,661,top,extraction (final)
func,fast_1p32V_m40C,u_part1,rst_n,in,6.533,0.629,3.905,0.000,0.618,0.434,1,top,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,in,3.016,0.227,3.905,0.000,4.119,0.062,2,port,extraction (final)
func,fast_1p32V_m40C,u_part1,scan,out,6.341,0.389,3.905,0.000,0.441,0.099,2,top,extraction (final)
func,fast_1p32V_m40C,u_part2,ctl,in,6.485,0.234,3.905,0.000,0.523,0.064,25,top,extraction (final)
func,fast_1p32V_m40C,u_part2,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,fast_1p32V_m40C,u_part2,win,in,6.070,0.745,3.905,0.000,0.852,0.536,30,top,extraction (final)
func,fast_1p32V_m40C,u_part2,pix,in,6.183,0.557,3.905,0.000,0.943,0.362,19,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xin,in,6.599,0.297,3.905,0.000,0.421,0.139,65,top,extraction (final)
func,fast_1p32V_m40C,u_part2,xout,out,4.929,0.450,3.905,0.000,2.162,0.140,661,top,extraction (final)
func,fast_1p32V_m40C,u_part2,rst_n,in,6.603,0.560,3.905,0.000,0.562,0.380,1,top,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,in,2.763,0.403,3.905,0.000,4.320,0.179,2,port,extraction (final)
func,fast_1p32V_m40C,u_part2,scan,out,6.170,0.415,3.905,0.000,0.588,0.120,2,top,extraction (final)
func,fast_1p32V_m40C,u_part3,ctl,in,6.530,0.189,3.905,0.000,0.456,0.030,25,top,extraction (final)
func,fast_1p32V_m40C,u_part3,sts,out,none,none,3.905,0.000,none,none,0,none,extraction (final)
func,fast_1p32V_m40C,u_part3,win,in,6.095,0.745,3.905,0.000,0.832,0.536,30,top,extraction (final)
func,fast_1p32V_m40C,u_part3,pix,in,6.178,0.499,3.905,0.000,0.947,0.298,19,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xin,in,6.515,0.356,3.905,0.000,0.492,0.182,65,top,extraction (final)
func,fast_1p32V_m40C,u_part3,xout,out,4.899,0.407,3.905,0.000,1.991,0.109,661,top,extraction (final)
func,fast_1p32V_m40C,u_part3,rst_n,in,6.599,0.563,3.905,0.000,0.565,0.384,1,top,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,in,2.722,0.427,3.905,0.000,4.358,0.207,2,port,extraction (final)
func,fast_1p32V_m40C,u_part3,scan,out,6.532,0.424,3.905,0.000,0.294,0.217,2,top,extraction (final)
func,fast_1p32V_m40C,all,all,all,2.232,0.076,none,none,none,none,70351,none,extraction (final)
shift,slow_1p08V_125C,u_part0,ctl,in,47.013,0.765,25.000,0.000,1.466,0.255,25,top,extraction (final)
shift,slow_1p08V_125C,u_part0,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,win,in,47.056,0.796,25.000,0.000,1.519,0.292,30,top,extraction (final)
shift,slow_1p08V_125C,u_part0,pix,in,46.385,0.912,25.000,0.000,1.979,0.269,19,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xin,in,46.614,0.788,25.000,0.000,1.529,0.199,65,top,extraction (final)
shift,slow_1p08V_125C,u_part0,xout,out,42.852,1.787,25.000,0.000,4.890,0.797,670,top,extraction (final)
shift,slow_1p08V_125C,u_part0,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,in,12.875,0.811,25.000,0.000,27.706,0.231,5364,port,extraction (final)
shift,slow_1p08V_125C,u_part0,scan,out,46.843,1.314,25.000,0.000,0.767,0.602,2,top,extraction (final)
shift,slow_1p08V_125C,u_part1,ctl,in,46.903,0.817,25.000,0.000,1.431,0.208,25,top,extraction (final)
shift,slow_1p08V_125C,u_part1,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,win,in,46.946,0.832,25.000,0.000,1.312,0.267,30,top,extraction (final)
shift,slow_1p08V_125C,u_part1,pix,in,46.371,1.165,25.000,0.000,1.993,0.567,19,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xin,in,46.723,0.916,25.000,0.000,1.513,0.363,65,top,extraction (final)
shift,slow_1p08V_125C,u_part1,xout,out,43.111,1.698,25.000,0.000,4.781,0.784,661,top,extraction (final)
shift,slow_1p08V_125C,u_part1,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,in,13.389,0.706,25.000,0.000,27.184,0.159,5364,port,extraction (final)
shift,slow_1p08V_125C,u_part1,scan,out,46.249,1.259,25.000,0.000,1.253,0.342,2,top,extraction (final)
shift,slow_1p08V_125C,u_part2,ctl,in,46.775,0.778,25.000,0.000,1.450,0.181,25,top,extraction (final)
shift,slow_1p08V_125C,u_part2,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,win,in,45.781,2.116,25.000,0.000,2.347,1.521,30,top,extraction (final)
shift,slow_1p08V_125C,u_part2,pix,in,45.901,1.648,25.000,0.000,2.771,1.042,19,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xin,in,47.138,0.945,25.000,0.000,1.140,0.387,65,top,extraction (final)
shift,slow_1p08V_125C,u_part2,xout,out,42.648,1.482,25.000,0.000,5.788,0.439,661,top,extraction (final)
shift,slow_1p08V_125C,u_part2,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,in,13.039,1.147,25.000,0.000,27.582,0.921,5364,port,extraction (final)
shift,slow_1p08V_125C,u_part2,scan,out,45.779,1.297,25.000,0.000,1.641,0.359,2,top,extraction (final)
shift,slow_1p08V_125C,u_part3,ctl,in,46.941,0.625,25.000,0.000,1.228,0.071,25,top,extraction (final)
shift,slow_1p08V_125C,u_part3,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,win,in,45.810,2.117,25.000,0.000,2.323,1.522,30,top,extraction (final)
shift,slow_1p08V_125C,u_part3,pix,in,45.894,1.511,25.000,0.000,2.777,0.872,19,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xin,in,46.924,1.164,25.000,0.000,1.310,0.538,65,top,extraction (final)
shift,slow_1p08V_125C,u_part3,xout,out,42.614,1.352,25.000,0.000,5.184,0.330,661,top,extraction (final)
shift,slow_1p08V_125C,u_part3,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,in,13.079,1.116,25.000,0.000,27.536,0.883,5364,port,extraction (final)
shift,slow_1p08V_125C,u_part3,scan,out,46.871,1.191,25.000,0.000,0.783,0.545,2,top,extraction (final)
shift,slow_1p08V_125C,all,all,all,4.974,0.204,none,none,none,none,87547,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,ctl,in,48.734,0.252,25.000,0.000,0.543,0.111,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,win,in,48.737,0.288,25.000,0.000,0.424,0.121,30,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,pix,in,48.487,0.318,25.000,0.000,0.705,0.117,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xin,in,48.597,0.256,25.000,0.000,0.571,0.087,65,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,xout,out,47.142,0.578,25.000,0.000,2.085,0.284,670,top,extraction (final)
shift,fast_1p32V_m40C,u_part0,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,in,20.292,0.261,25.000,0.000,26.219,0.096,5364,port,extraction (final)
shift,fast_1p32V_m40C,u_part0,scan,out,48.733,0.436,25.000,0.000,0.270,0.207,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,ctl,in,48.699,0.297,25.000,0.000,0.532,0.124,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,win,in,48.669,0.311,25.000,0.000,0.492,0.119,30,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,pix,in,48.476,0.412,25.000,0.000,0.715,0.185,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xin,in,48.665,0.285,25.000,0.000,0.536,0.129,65,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,xout,out,47.275,0.580,25.000,0.000,1.834,0.311,661,top,extraction (final)
shift,fast_1p32V_m40C,u_part1,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,in,20.560,0.227,25.000,0.000,25.946,0.062,5364,port,extraction (final)
shift,fast_1p32V_m40C,u_part1,scan,out,48.531,0.389,25.000,0.000,0.441,0.099,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,ctl,in,48.675,0.234,25.000,0.000,0.523,0.064,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,win,in,48.260,0.745,25.000,0.000,0.852,0.536,30,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,pix,in,48.373,0.557,25.000,0.000,0.943,0.362,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xin,in,48.789,0.297,25.000,0.000,0.421,0.139,65,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,xout,out,47.119,0.450,25.000,0.000,2.162,0.140,661,top,extraction (final)
shift,fast_1p32V_m40C,u_part2,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,in,20.327,0.403,25.000,0.000,26.196,0.179,5364,port,extraction (final)
shift,fast_1p32V_m40C,u_part2,scan,out,48.360,0.415,25.000,0.000,0.588,0.120,2,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,ctl,in,48.720,0.189,25.000,0.000,0.456,0.030,25,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,sts,out,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,win,in,48.285,0.745,25.000,0.000,0.832,0.536,30,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,pix,in,48.368,0.499,25.000,0.000,0.947,0.298,19,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xin,in,48.705,0.356,25.000,0.000,0.492,0.182,65,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,xout,out,47.089,0.407,25.000,0.000,1.991,0.109,661,top,extraction (final)
shift,fast_1p32V_m40C,u_part3,rst_n,in,none,none,25.000,0.000,none,none,0,none,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,in,20.360,0.427,25.000,0.000,26.162,0.207,5364,port,extraction (final)
shift,fast_1p32V_m40C,u_part3,scan,out,48.722,0.424,25.000,0.000,0.294,0.217,2,top,extraction (final)
shift,fast_1p32V_m40C,all,all,all,6.793,0.076,none,none,none,none,87547,none,extraction (final)
