# ============================================================================
# uv_bounds.py : u and v ranges over every CORDIC decision sequence
# ============================================================================
import numpy as np
n = 14
d = ((np.arange(1 << n)[:, None] >> np.arange(n)[None, :]) & 1).astype(bool)   # d[k, i]: y_i >= 0
u = np.full(1 << n, 9949, dtype=np.int64)
v = np.zeros(1 << n, dtype=np.int64)
for i in range(n):
    print(f"before iteration {i:2d}: u {u.min():7d} .. {u.max():7d}   v {v.min():7d} .. {v.max():7d}")
    us, vs = u >> i, v >> i
    u, v = np.where(d[:, i], u - vs, u + vs), np.where(d[:, i], v + us, v - us)
print(f"final            : u {u.min():7d} .. {u.max():7d}   v {v.min():7d} .. {v.max():7d}")
