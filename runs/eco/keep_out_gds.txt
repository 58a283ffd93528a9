# keep_out_gds.txt: written by make keep-out-gds (tests/floorplan/keep_out_gds.py on build/fie_top/final.gds)
keep-out: north-east 300 x 300 um at (3116.16, 1748.76), 41 layers read, 0 with shapes inside
# fill of both levels (flow/common/fill.py)
fie_part Metal1         10742       74551     15.01     20.15         2
fie_part Metal2         21026      171919      5.05     16.91       623
fie_part Metal3         14089      134435      7.33     16.61       136
fie_part Metal4         24909      300522      6.16     26.90       113
fie_part Metal5         39378      391828     14.85     41.90         5
fie_part TopMetal1       8680      434000      5.78     35.73         0
fie_top  Metal1         17632      110685      5.03      6.61         1
fie_top  Metal2         31803      239279      1.78      5.20       788
fie_top  Metal3         24137      212769      2.34      5.38       322
fie_top  Metal4         40221      502980      1.10      8.29       220
fie_top  Metal5         29164      288980      1.54      5.67         9
fie_top  TopMetal1       5582      279100      1.35      5.34         0
fie_top  TopMetal2      30895     1544750     10.54     32.61         0
