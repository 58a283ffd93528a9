# outline_gds.txt: written by make outline-gds (tests/floorplan/outline_gds.py on each level's final.gds)
outline: fie_part 1558.08 x 929.88 um at (0.00, 0.00), 41 layers read, 0 with shapes past it
outline: fie_top 3416.16 x 2048.76 um at (0.00, 0.00), 46 layers read, 0 with shapes past it
