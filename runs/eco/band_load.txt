# band_load.txt: written by make band-load (tests/floorplan/band_load.py)
middle band: y 929.88 to 1118.88 um (189.00 um), x 0.00 to 3416.16 um
  u_part0  N  window x  1484.18 to  1555.78 um
  u_part1  FN window x  1860.38 to  1931.98 um
  u_part2  FS window x  1484.18 to  1555.78 um
  u_part3  S  window x  1560.38 to  1631.98 um
  south column x 1558.08 to 1858.08 um
horizontal layers Metal1 Metal3 Metal5 (routing layers Metal1 to TopMetal1, adjustments from flow/fie_top/setup.tcl):
  Metal1       449 tracks, adjustment 0.20,   359.2 usable
  Metal3       449 tracks, adjustment 0.15,   381.6 usable
  Metal5       449 tracks, adjustment 0.10,   404.1 usable
cuts across the band (limit 100% of 1145.0 usable tracks):
cut x  1479.18 um:  174 nets (   9 partition nets) against 1145.0 usable tracks,  15.2%: PASS  [u_part0 u_part2 window west end - 5 um]
cut x  1484.18 um:  178 nets (  19 partition nets) against 1145.0 usable tracks,  15.5%: PASS  [u_part0 u_part2 window west end]
cut x  1555.38 um:  452 nets ( 233 partition nets) against 1145.0 usable tracks,  39.5%: PASS  [u_part3 window west end - 5 um]
cut x  1555.78 um:  452 nets ( 234 partition nets) against 1145.0 usable tracks,  39.5%: PASS  [u_part0 u_part2 window east end]
cut x  1558.08 um:  442 nets ( 227 partition nets) against 1145.0 usable tracks,  38.6%: PASS  [south column west edge]
cut x  1560.38 um:  445 nets ( 229 partition nets) against 1145.0 usable tracks,  38.9%: PASS  [u_part3 window west end]
cut x  1560.78 um:  451 nets ( 230 partition nets) against 1145.0 usable tracks,  39.4%: PASS  [u_part0 u_part2 window east end + 5 um]
cut x  1631.98 um:  411 nets ( 253 partition nets) against 1145.0 usable tracks,  35.9%: PASS  [u_part3 window east end]
cut x  1636.98 um:  413 nets ( 248 partition nets) against 1145.0 usable tracks,  36.1%: PASS  [u_part3 window east end + 5 um]
cut x  1708.08 um:  356 nets ( 206 partition nets) against 1145.0 usable tracks,  31.1%: PASS  [band centre]
cut x  1855.38 um:  488 nets (  97 partition nets) against 1145.0 usable tracks,  42.6%: PASS  [u_part1 window west end - 5 um]
cut x  1858.08 um:  465 nets (  99 partition nets) against 1145.0 usable tracks,  40.6%: PASS  [south column east edge]
cut x  1860.38 um:  482 nets ( 103 partition nets) against 1145.0 usable tracks,  42.1%: PASS  [u_part1 window west end]
cut x  1931.98 um:  425 nets (  82 partition nets) against 1145.0 usable tracks,  37.1%: PASS  [u_part1 window east end]
cut x  1936.98 um:  420 nets (  73 partition nets) against 1145.0 usable tracks,  36.7%: PASS  [u_part1 window east end + 5 um]
worst cut x 1855.38 um: 488 nets, 42.6%
40856 nets, 479 partition nets, 338327 wire segments read
band load: PASS
