# scan_flush_part.txt: written by make scan-flush-part (tests/scan/flush.py on build/fie_part/final.v)
fie_part: 2 chains, 2274 shift cycles
chain 0   length 2018   PASS  256 bits
chain 1   length 2018   PASS  256 bits
scan flops 4036, on traced chains 4036: PASS
3 passed, 0 failed
