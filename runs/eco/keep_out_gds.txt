# keep_out_gds.txt: written by make keep-out-gds (tests/floorplan/keep_out_gds.py on build/fie_top/final.gds)
keep-out: north-east 300 x 300 um at (3116.16, 1748.76), 41 layers read, 0 with shapes inside
# fill of both levels (flow/common/fill.py)
fie_part Metal1         10740       74542     15.00     20.15         2
fie_part Metal2         21038      172214      5.05     16.93       613
fie_part Metal3         14078      134143      7.32     16.58       143
fie_part Metal4         24923      301269      6.16     26.95       112
fie_part Metal5         39344      392039     14.86     41.92         5
fie_part TopMetal1       8680      434000      5.78     35.73         0
fie_top  Metal1         17394      110602      5.03      6.61         2
fie_top  Metal2         31263      240297      1.79      5.22       873
fie_top  Metal3         23809      212346      2.31      5.34       319
fie_top  Metal4         40450      515272      1.08      8.44       213
fie_top  Metal5         30758      303391      1.40      5.73        11
fie_top  TopMetal1       5472      273600      1.39      5.30         0
fie_top  TopMetal2      30895     1544750     10.54     32.61         0
