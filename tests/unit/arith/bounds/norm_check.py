# ============================================================================
# norm_check.py : whitening shift rule against the model's
# ============================================================================
import random
def bitlen(m): return m.bit_length()
def ref_shift(pr, pi): return max(0, bitlen(max(abs(pr), abs(pi))) - 16)
def mag_high(p):
    w = p & ((1 << 33) - 1)
    if p < 0:
        carry = 1 if (w & 0xFFFF) == 0 else 0
        return ((~w >> 16) + carry) & 0xFFFF
    return (w >> 16) & 0xFFFF
def rtl_shift(pr, pi): return bitlen(mag_high(pr) | mag_high(pi))
vals = [0]
for k in range(32):
    for d in (-1, 0, 1):
        vals += [(1 << k) + d, -(1 << k) + d]
vals = [v for v in vals if -(1 << 31) <= v <= (1 << 31)]
rng = random.Random(5)
bad = 0
for a in vals:
    for b in vals:
        bad += ref_shift(a, b) != rtl_shift(a, b)
for _ in range(200000):
    a = rng.randint(-(1 << 31), 1 << 31) >> rng.randint(0, 31)
    b = rng.randint(-(1 << 31), 1 << 31) >> rng.randint(0, 31)
    bad += ref_shift(a, b) != rtl_shift(a, b)
print("mismatches", bad, "of", len(vals) ** 2 + 200000)
