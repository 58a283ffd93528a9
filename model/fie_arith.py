# ============================================================================
# fie_arith.py : bit-exact integer arithmetic of the engine
# ============================================================================

import math

SIZE = 64
TWIDDLE_ONE = 16384
CORDIC_GAIN = 9949
CORDIC_STEPS = 14
# Largest max(|Pr|, |Pi|) that whitening sets to W = 0: the cross-power of two
# bins that hold the forward transform's rounding residue alone (specification,
# section 2.4, step 2)
WHITEN_FLOOR = 2


# ============================================================================
# Support functions
# ============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


def sat32u(value):
    return max(0, min(0xFFFFFFFF, value))


def bitrev6(index):
    return int(format(index, "06b")[::-1], 2)


def bitlen(value):
    return value.bit_length()


def wrap10(value):
    return ((value + 512) & 0x3FF) - 512


# ============================================================================
# Window multiply
# ============================================================================

def win_unsigned(x, w):
    return (x * w + (1 << 15)) >> 16


def win_signed(c, w):
    return ((c[0] * w + (1 << 14)) >> 15, (c[1] * w + (1 << 14)) >> 15)


# ============================================================================
# FFT
# ============================================================================

def twiddle(N, e, inverse):
    angle = 2.0 * math.pi * e / N
    if not inverse:
        angle = -angle
    wr = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
    wi = math.floor(TWIDDLE_ONE * math.sin(angle) + 0.5)
    return (wr, wi)


def cmul(x, w):
    re = x[0] * w[0] - x[1] * w[1]
    im = x[0] * w[1] + x[1] * w[0]
    return (sat16((re + 8192) >> 14), sat16((im + 8192) >> 14))


def butterfly(a, b):
    total = (sat16((a[0] + b[0] + 1) >> 1), sat16((a[1] + b[1] + 1) >> 1))
    difference = (sat16((a[0] - b[0] + 1) >> 1), sat16((a[1] - b[1] + 1) >> 1))
    return total, difference


def rotate_quarter(value, inverse):
    if inverse:
        return (sat16(-value[1]), value[0])
    return (value[1], sat16(-value[0]))


def fft64(x, inverse):
    data = [(int(re), int(im)) for re, im in x]

    for stage in range(3):
        span = SIZE >> (2 * stage)
        half = span // 2
        quarter = span // 4

        for base in range(0, SIZE, span):
            for n in range(half):
                data[base + n], data[base + n + half] = butterfly(data[base + n], data[base + n + half])

            for n in range(3 * quarter, span):
                data[base + n] = rotate_quarter(data[base + n], inverse)

            for h in (0, half):
                for n in range(quarter):
                    low = base + h + n
                    data[low], data[low + quarter] = butterfly(data[low], data[low + quarter])

            if stage < 2:
                for q in range(4):
                    for m in range(quarter):
                        e = (0, 2, 1, 3)[q] * m
                        if e:
                            index = base + q * quarter + m
                            data[index] = cmul(data[index], twiddle(span, e, inverse))

    return [data[bitrev6(k)] for k in range(SIZE)]


# ============================================================================
# Whitening
# ============================================================================

def whiten(F, R, ref_valid):
    pr = F[0] * R[0] + F[1] * R[1]
    pi = F[1] * R[0] - F[0] * R[1]
    if not ref_valid or max(abs(pr), abs(pi)) <= WHITEN_FLOOR:
        return (0, 0)

    shift = max(0, bitlen(max(abs(pr), abs(pi))) - 16)
    x = pr >> shift
    y = pi >> shift
    flip = x < 0
    if flip:
        x = -x
        y = -y

    u = CORDIC_GAIN
    v = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            u, v = u - (v >> i), v + (u >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            u, v = u + (v >> i), v - (u >> i)

    if flip:
        u = -u
        v = -v
    return (sat16(u), sat16(v))


# ============================================================================
# Peak and fit
# ============================================================================

def fit_axis(vm, v0, vp):
    d = 2 * v0 - vm - vp
    if d == 0:
        return 0
    return (16 * (vp - vm) + d) // (2 * d)


def peak(c):
    best = None
    where = (0, 0)
    for y in range(SIZE):
        for x in range(SIZE):
            if best is None or c[y][x] > best:
                best = c[y][x]
                where = (y, x)
    return where


def drift(c, ref_valid):
    py, px = peak(c)
    v0 = c[py][px]
    if not ref_valid:
        return (0, 0, v0)

    frac_y = fit_axis(c[(py - 1) % SIZE][px], v0, c[(py + 1) % SIZE][px])
    frac_x = fit_axis(c[py][(px - 1) % SIZE], v0, c[py][(px + 1) % SIZE])
    sy = py if py < 32 else py - 64
    sx = px if px < 32 else px - 64
    return (wrap10(16 * sy + frac_y), wrap10(16 * sx + frac_x), v0)


# ============================================================================
# Shift, accumulate and slice
# ============================================================================

def pixel(img, r, c):
    if 0 <= r < SIZE and 0 <= c < SIZE:
        return img[r][c]
    return 0


def bilinear(img, r, c, dy, dx):
    iy, fy = dy >> 4, dy & 15
    ix, fx = dx >> 4, dx & 15
    a = (16 - fx) * pixel(img, r + iy, c + ix) + fx * pixel(img, r + iy, c + ix + 1)
    b = (16 - fx) * pixel(img, r + iy + 1, c + ix) + fx * pixel(img, r + iy + 1, c + ix + 1)
    return ((16 - fy) * a + fy * b + 128) >> 8


def acc_update(acc, bil, wt, ref_valid):
    total = wt * bil + (acc if ref_valid else 0)
    clamped = sat32u(total)
    return clamped, clamped != total


def slice_of(acc, shift):
    value = acc >> min(shift, 16)
    return min(value, 0xFFFF), value > 0xFFFF
