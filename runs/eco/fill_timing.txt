# fill_timing.txt: written by make fill-timing (flow/common/fill_timing.tcl, flow/fie_top/flat_fill.tcl)
# worst slack in ns on the layout tool's extraction of each level without its fill (extract) and with it (extract_fill)
fill_timing: fie_part func slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.237 hold 0.236 MET
fill_timing: fie_top func slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.355 hold 0.411 MET
fill_timing: flat func slow_1p08V_125C final.extract.slow_1p08V_125C.spef + final.extract.slow_1p08V_125C.spef setup 0.237 hold 0.236 MET
fill_timing: fie_part func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.155 hold 0.233 MET
fill_timing: fie_top func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.229 hold 0.398 MET
fill_timing: flat func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef + final.extract_fill.slow_1p08V_125C.spef setup 0.155 hold 0.233 MET
fill_timing: fie_part func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 1.571 hold 0.089 MET
fill_timing: fie_top func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 0.765 hold 0.126 MET
fill_timing: flat func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef + final.extract.fast_1p32V_m40C.spef setup 2.395 hold 0.084 MET
fill_timing: fie_part func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 1.519 hold 0.087 MET
fill_timing: fie_top func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 0.722 hold 0.120 MET
fill_timing: flat func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef + final.extract_fill.fast_1p32V_m40C.spef setup 2.385 hold 0.083 MET
fill_timing: fie_part shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 14.186 hold 0.236 MET
fill_timing: fie_top shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.425 hold 0.411 MET
fill_timing: flat shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef + final.extract.slow_1p08V_125C.spef setup 5.366 hold 0.236 MET
fill_timing: fie_part shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 13.859 hold 0.233 MET
fill_timing: fie_top shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.246 hold 0.398 MET
fill_timing: flat shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef + final.extract_fill.slow_1p08V_125C.spef setup 5.230 hold 0.233 MET
fill_timing: fie_part shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 18.767 hold 0.089 MET
fill_timing: fie_top shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 1.014 hold 0.126 MET
fill_timing: flat shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef + final.extract.fast_1p32V_m40C.spef setup 6.912 hold 0.084 MET
fill_timing: fie_part shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 18.657 hold 0.087 MET
fill_timing: fie_top shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 0.994 hold 0.120 MET
fill_timing: flat shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef + final.extract_fill.fast_1p32V_m40C.spef setup 6.878 hold 0.083 MET
