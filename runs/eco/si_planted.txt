# si_planted.txt: written by make si-timing-planted (tests/noise/si_spef.py, tests/noise/si_timing.tcl)
# endpoint g_fft_single.u_fft.u_mul16.g_lane[0].imaginary_second[29]$_DFF_P_/D, slack 0.350 ns at slow_1p08V_125C
si_timing: fie_part func slow_1p08V_125C setup -1.025 hold 0.224, under 0.00 ns: 23 setup and 0 hold endpoints MISS
si-timing-planted: the run with the planted path missed at its endpoint, as it must
