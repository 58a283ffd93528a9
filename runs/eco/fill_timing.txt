# fill_timing.txt: written by make fill-timing (flow/common/fill_timing.tcl, flow/fie_top/flat_fill.tcl)
# worst slack in ns on the layout tool's extraction of each level without its fill (extract) and with it (extract_fill)
fill_timing: fie_part func slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.236 hold 0.238 MET
fill_timing: fie_top func slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.277 hold 0.397 MET
fill_timing: flat func slow_1p08V_125C final.extract.slow_1p08V_125C.spef + final.extract.slow_1p08V_125C.spef setup 0.236 hold 0.238 MET
fill_timing: fie_part func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.150 hold 0.234 MET
fill_timing: fie_top func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.157 hold 0.397 MET
fill_timing: flat func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef + final.extract_fill.slow_1p08V_125C.spef setup 0.150 hold 0.234 MET
fill_timing: fie_part func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 1.570 hold 0.089 MET
fill_timing: fie_top func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 0.808 hold 0.104 MET
fill_timing: flat func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef + final.extract.fast_1p32V_m40C.spef setup 2.334 hold 0.090 MET
fill_timing: fie_part func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 1.518 hold 0.088 MET
fill_timing: fie_top func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 0.782 hold 0.102 MET
fill_timing: flat func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef + final.extract_fill.fast_1p32V_m40C.spef setup 2.304 hold 0.091 MET
fill_timing: fie_part shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 14.259 hold 0.238 MET
fill_timing: fie_top shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.448 hold 0.397 MET
fill_timing: flat shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef + final.extract.slow_1p08V_125C.spef setup 5.131 hold 0.238 MET
fill_timing: fie_part shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 13.907 hold 0.234 MET
fill_timing: fie_top shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.323 hold 0.397 MET
fill_timing: flat shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef + final.extract_fill.slow_1p08V_125C.spef setup 5.005 hold 0.234 MET
fill_timing: fie_part shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 18.802 hold 0.089 MET
fill_timing: fie_top shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 0.999 hold 0.104 MET
fill_timing: flat shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef + final.extract.fast_1p32V_m40C.spef setup 6.810 hold 0.090 MET
fill_timing: fie_part shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 18.685 hold 0.088 MET
fill_timing: fie_top shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 0.974 hold 0.102 MET
fill_timing: flat shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef + final.extract_fill.fast_1p32V_m40C.spef setup 6.772 hold 0.091 MET
