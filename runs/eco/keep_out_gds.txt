# keep_out_gds.txt: written by make keep-out-gds (tests/floorplan/keep_out_gds.py on build/fie_top/final.gds)
keep-out: north-east 300 x 300 um at (3116.16, 1748.76), 41 layers read, 0 with shapes inside
# fill of both levels (flow/common/fill.py)
fie_part Metal1         10813       75273     15.00     20.19         2
fie_part Metal2         21033      171910      5.04     16.91       606
fie_part Metal3         14099      134160      7.32     16.58       138
fie_part Metal4         24783      298921      6.18     26.81       131
fie_part Metal5         39249      390782     14.90     41.87         5
fie_part TopMetal1       8680      434000      5.78     35.73         0
fie_top  Metal1         17360      110333      5.03      6.61         2
fie_top  Metal2         31281      240202      1.79      5.22       877
fie_top  Metal3         23892      212776      2.30      5.34       320
fie_top  Metal4         40419      514571      1.08      8.43       202
fie_top  Metal5         30778      303320      1.40      5.73        13
fie_top  TopMetal1       5475      273750      1.39      5.30         0
fie_top  TopMetal2      30895     1544750     10.54     32.61         0
