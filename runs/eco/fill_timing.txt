# fill_timing.txt: written by make fill-timing (flow/common/fill_timing.tcl, flow/fie_top/flat_fill.tcl)
# worst slack in ns on the layout tool's extraction of each level without its fill (extract) and with it (extract_fill)
fill_timing: fie_part func slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.237 hold 0.238 MET
fill_timing: fie_top func slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.356 hold 0.411 MET
fill_timing: flat func slow_1p08V_125C final.extract.slow_1p08V_125C.spef + final.extract.slow_1p08V_125C.spef setup 0.237 hold 0.238 MET
fill_timing: fie_part func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.156 hold 0.234 MET
fill_timing: fie_top func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.196 hold 0.398 MET
fill_timing: flat func slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef + final.extract_fill.slow_1p08V_125C.spef setup 0.156 hold 0.234 MET
fill_timing: fie_part func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 1.568 hold 0.089 MET
fill_timing: fie_top func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 0.764 hold 0.126 MET
fill_timing: flat func fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef + final.extract.fast_1p32V_m40C.spef setup 2.396 hold 0.084 MET
fill_timing: fie_part func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 1.517 hold 0.088 MET
fill_timing: fie_top func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 0.724 hold 0.120 MET
fill_timing: flat func fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef + final.extract_fill.fast_1p32V_m40C.spef setup 2.385 hold 0.082 MET
fill_timing: fie_part shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 14.231 hold 0.238 MET
fill_timing: fie_top shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef setup 0.434 hold 0.411 MET
fill_timing: flat shift slow_1p08V_125C final.extract.slow_1p08V_125C.spef + final.extract.slow_1p08V_125C.spef setup 5.341 hold 0.238 MET
fill_timing: fie_part shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 13.884 hold 0.234 MET
fill_timing: fie_top shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef setup 0.279 hold 0.398 MET
fill_timing: flat shift slow_1p08V_125C final.extract_fill.slow_1p08V_125C.spef + final.extract_fill.slow_1p08V_125C.spef setup 5.229 hold 0.234 MET
fill_timing: fie_part shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 18.794 hold 0.089 MET
fill_timing: fie_top shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef setup 1.014 hold 0.126 MET
fill_timing: flat shift fast_1p32V_m40C final.extract.fast_1p32V_m40C.spef + final.extract.fast_1p32V_m40C.spef setup 6.904 hold 0.084 MET
fill_timing: fie_part shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 18.678 hold 0.088 MET
fill_timing: fie_top shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef setup 0.994 hold 0.120 MET
fill_timing: flat shift fast_1p32V_m40C final.extract_fill.fast_1p32V_m40C.spef + final.extract_fill.fast_1p32V_m40C.spef setup 6.878 hold 0.082 MET
