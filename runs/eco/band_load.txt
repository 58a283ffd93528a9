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
cut x  1479.18 um:  192 nets (  15 partition nets) against 1145.0 usable tracks,  16.8%: PASS  [u_part0 u_part2 window west end - 5 um]
cut x  1484.18 um:  191 nets (  22 partition nets) against 1145.0 usable tracks,  16.7%: PASS  [u_part0 u_part2 window west end]
cut x  1555.38 um:  467 nets ( 242 partition nets) against 1145.0 usable tracks,  40.8%: PASS  [u_part3 window west end - 5 um]
cut x  1555.78 um:  472 nets ( 246 partition nets) against 1145.0 usable tracks,  41.2%: PASS  [u_part0 u_part2 window east end]
cut x  1558.08 um:  453 nets ( 242 partition nets) against 1145.0 usable tracks,  39.6%: PASS  [south column west edge]
cut x  1560.38 um:  460 nets ( 240 partition nets) against 1145.0 usable tracks,  40.2%: PASS  [u_part3 window west end]
cut x  1560.78 um:  462 nets ( 241 partition nets) against 1145.0 usable tracks,  40.4%: PASS  [u_part0 u_part2 window east end + 5 um]
cut x  1631.98 um:  422 nets ( 252 partition nets) against 1145.0 usable tracks,  36.9%: PASS  [u_part3 window east end]
cut x  1636.98 um:  411 nets ( 249 partition nets) against 1145.0 usable tracks,  35.9%: PASS  [u_part3 window east end + 5 um]
cut x  1708.08 um:  377 nets ( 236 partition nets) against 1145.0 usable tracks,  32.9%: PASS  [band centre]
cut x  1855.38 um:  567 nets ( 128 partition nets) against 1145.0 usable tracks,  49.5%: PASS  [u_part1 window west end - 5 um]
cut x  1858.08 um:  549 nets ( 129 partition nets) against 1145.0 usable tracks,  47.9%: PASS  [south column east edge]
cut x  1860.38 um:  571 nets ( 131 partition nets) against 1145.0 usable tracks,  49.9%: PASS  [u_part1 window west end]
cut x  1931.98 um:  558 nets ( 151 partition nets) against 1145.0 usable tracks,  48.7%: PASS  [u_part1 window east end]
cut x  1936.98 um:  551 nets ( 149 partition nets) against 1145.0 usable tracks,  48.1%: PASS  [u_part1 window east end + 5 um]
worst cut x 1860.38 um: 571 nets, 49.9%
41421 nets, 492 partition nets, 339149 wire segments read
band load: PASS
