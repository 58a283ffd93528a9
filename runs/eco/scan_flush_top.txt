# scan_flush_top.txt: written by make scan-flush-top (tests/scan/flush.py on build/fie_top/final.v)
fie_top: 10 chains, 2927 shift cycles
chain 0   length 2671   PASS  256 bits, through u_part0 chain 0
chain 1   length 2671   PASS  256 bits, through u_part0 chain 1
chain 2   length 2671   PASS  256 bits, through u_part1 chain 0
chain 3   length 2671   PASS  256 bits, through u_part1 chain 1
chain 4   length 2671   PASS  256 bits, through u_part2 chain 0
chain 5   length 2671   PASS  256 bits, through u_part2 chain 1
chain 6   length 2671   PASS  256 bits, through u_part3 chain 0
chain 7   length 2671   PASS  256 bits, through u_part3 chain 1
chain 8   length 650    PASS  2277 bits
chain 9   length 337    PASS  2590 bits
scan flops 22355, on traced chains 22355: PASS
11 passed, 0 failed
