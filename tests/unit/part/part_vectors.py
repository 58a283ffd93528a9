# ============================================================================
# part_vectors.py : cycle vectors and expected beats of the partition bench
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fie_arith as arith

SEED = 2024
PART = 2
OUT_FOLDER = os.path.join(ROOT, "tests", "cases", "part")

# Loop-back lanes: xin beat j of a corner turn comes in cycle T0 + CT_XIN_LAT + j,
# as the crossbar returns the four partitions' beats; the whitening and shift
# lanes return in the listed number of cycles after the beat that feeds them
# (at SPC = 1 after the second word, R or the accumulator word)
CT_XIN_LAT = 6
WHITEN_RETURN = 23
LANE_RETURN = 6

# Samples a cycle of the two builds that the vectors cover; the SPC = 1 files
# carry the suffix _spc1
SPC_BUILDS = (2, 1)

# Latencies as the package gives them, read from the package source
LATENCY_NAMES = ("WIN_LAT", "SRC_LAT", "WHITEN_XOUT_LAT", "READ_LAT", "PEEK_LAT", "FLUSH_CYCLES", "DONE_FWD_ROW",
                 "DONE_CT", "DONE_FWD_COL", "DONE_INV_ROW", "DONE_AFTER_LAST_XIN")

OP_FWD_ROW, OP_CT, OP_FWD_COL, OP_WHITEN_INV_COL, OP_INV_ROW, OP_SHIFT, OP_READ_ACC, OP_PEEK = range(1, 9)

# Input lines: {kind[3:0], cycle[23:0], payload[63:0]}
IN_CONTROL = 0
IN_COEF = 1
IN_PIXEL = 2
IN_XIN = 3
IN_RESET = 4
IN_BUSY = 5
IN_XIN_DATA = 6
IN_TEST_MODE = 7
IN_END = 15

# Expected lines: {kind[3:0], cycle[23:0], valid[3:0], bits[3:0], data[63:0]}
EXPECT_TIMED = 0
EXPECT_ORDERED = 1
EXPECT_UNORDERED = 2

BITS_NONE = 0
BITS_LOW = 1
BITS_HIGH = 2
BITS_ALL = 3
BITS_BEAT_ADDRESS = 4

# Shift steps: (source on, destination served, destination on, lane, iy, ix, half,
#               fy, fx, weight, slice shift, reference valid)
SHIFTS = (
    (1, PART, 1, 0, -3, -5, 0, 5, 11, 300, 4, 0),
    (1, PART, 1, 1, 1, 6, 1, 9, 2, 0xFFFF, 16, 1),
)

# Source role alone for a destination none of whose rows lie here, while a frame
# arrives at full rate in the other half
SHIFT_FOREIGN = (1, 0, 0, 0, 0, 3, 1, 0, 0, 1, 0, 1)

# Destination role alone, in lane 1, on the accumulated values
SHIFT_DEST_ONLY = (0, PART, 1, 1, 2, -2, 0, 7, 13, 3, 6, 1)

PEEK_ADDRS = (5, 0x3A7)

# SPC = 1: a whitening column whose windowed W is -32767 at ky mod 8 = 0..3 and
# 32,753 at 4..7 under a flat window: the inverse transform's distance-4
# butterfly then takes the half difference -32,760, next to the clamp at
# -32,767. Its real parts leave at ky = 24 and 56, which a peek reads.
EXTREME_COLUMN = 5
EXTREME_W = tuple((-32768, -32768) if ky % 8 < 4 else (32754, 32754) for ky in range(64))
FLAT_WINDOW = (0x7FFF,) * 64
READ_ADDRS = (0, 37, 1008, 1007)


def evaluate(expression, names):
    # The package writes SPC-dependent figures as (SPC == 2) ? a : b
    if "?" in expression:
        condition, choices = expression.split("?", 1)
        first, second = choices.split(":", 1)
        return evaluate(first if eval(condition, {}, names) else second, names)
    return eval(expression, {}, names)


def latencies(spc):
    values = {}
    text = open(os.path.join(ROOT, "rtl", "fie_pkg.sv")).read()
    for line in text.splitlines():
        words = line.replace(";", "").split()
        if len(words) >= 5 and words[0] == "localparam" and words[2] in LATENCY_NAMES:
            expression = " ".join(words[4:])
            values[words[2]] = evaluate(expression, dict(values, SPC=spc))
    return values


def pack(c):
    return (c[0] & 0xFFFF) | (c[1] & 0xFFFF) << 16


def shift_arg(step):
    src, dest, dst, lane, iy, ix, half = step[:7]
    return (src | dest << 1 | dst << 3 | lane << 4 | (iy & 63) << 5 | (ix & 63) << 11 | half << 17
            | PART << 18)


# ============================================================================
# Partition model at local addresses
# ============================================================================

def column_addr(y, c):
    return (y & 15) << 6 | (y >> 4) << 4 | c


class Partition:
    def __init__(self, window, spc):
        self.spc = spc
        self.w = window
        self.work = [(0, 0)] * 1024
        self.ref = [(0, 0)] * 1024
        self.acc = [0] * 1024
        self.acc_known = False
        self.raw = [[0] * 1024, [0] * 1024]

    def fwd_row(self, half):
        for t in range(16):
            x = [(arith.win_unsigned(self.raw[half][t * 64 + n], self.w[n]), 0) for n in range(64)]
            spectrum = arith.fft64(x, False)
            for k in range(64):
                self.work[t * 64 + k] = spectrum[k]

    def ct_beat(self, j):
        k, t, c = j >> 7, (j >> 3) & 15, j & 7
        lo = t << 6 | (PART ^ k) << 4 | c
        return lo, lo | 8

    # At SPC = 1 beat j is sample (t, c) of slot p XOR k, j = 256 k + 16 t + c
    def ct_sample(self, j):
        k, t, c = j >> 8, (j >> 4) & 15, j & 15
        return t << 6 | (PART ^ k) << 4 | c

    def ct(self, foreign):
        if self.spc == 1:
            return self.ct_single(foreign)
        beats = []
        incoming = []
        for j in range(512):
            lo, hi = self.ct_beat(j)
            beats.append(pack(self.work[lo]) | pack(self.work[hi]) << 32)
            own = self.work[lo] + self.work[hi]
            incoming.append(own if foreign is None or j < 128 else foreign[j])
        for j in range(512):
            lo, hi = self.ct_beat(j)
            self.work[lo] = incoming[j][0:2]
            self.work[hi] = incoming[j][2:4]
        return beats, incoming

    def ct_single(self, foreign):
        beats = []
        incoming = []
        for j in range(1024):
            a = self.ct_sample(j)
            beats.append(pack(self.work[a]))
            incoming.append(self.work[a] if foreign is None or j < 256 else foreign[j])
        for j in range(1024):
            self.work[self.ct_sample(j)] = incoming[j]
        return beats, incoming

    def fwd_col(self, to_ref):
        target = self.ref if to_ref else self.work
        result = {}
        for c in range(16):
            x = [arith.win_signed(self.work[column_addr(y, c)], self.w[y]) for y in range(64)]
            spectrum = arith.fft64(x, False)
            for k in range(64):
                result[column_addr(k, c)] = spectrum[k]
        for a, v in result.items():
            target[a] = v

    # SPC = 2: beat n = (F, R) of ky = (n mod 64) / 2 + 32 (n mod 2). SPC = 1:
    # sample n = 64 c + ky gives the beats F and R, and W returns in that order
    def whiten_order(self, n):
        if self.spc == 1:
            return n & 63
        return ((n & 63) >> 1) + 32 * (n & 1)

    def whiten(self, returned, window=None):
        if self.spc == 1:
            return self.whiten_single(returned, window or self.w)
        beats = []
        for n in range(1024):
            c, ky = n >> 6, ((n & 63) >> 1) + 32 * (n & 1)
            a = column_addr(ky, c)
            beats.append(pack(self.work[a]) | pack(self.ref[a]) << 32)
        for c in range(16):
            x = [None] * 64
            for n in range(c * 64, c * 64 + 64):
                ky = ((n & 63) >> 1) + 32 * (n & 1)
                x[ky] = arith.win_signed(returned[n], self.w[(ky + 32) % 64])
            signal = arith.fft64(x, True)
            for k in range(64):
                self.work[column_addr(k, c)] = signal[k]
        return beats

    def whiten_single(self, returned, window):
        beats = []
        for n in range(1024):
            a = column_addr(n & 63, n >> 6)
            beats.append((pack(self.work[a]), pack(self.ref[a])))
        for c in range(16):
            x = [arith.win_signed(returned[c * 64 + ky], window[(ky + 32) % 64]) for ky in range(64)]
            signal = arith.fft64(x, True)
            for k in range(64):
                self.work[column_addr(k, c)] = signal[k]
        return beats

    def inv_row(self):
        beats = []
        for t in range(16):
            x = [arith.win_signed(self.work[t * 64 + k], self.w[(k + 32) % 64]) for k in range(64)]
            signal = arith.fft64(x, True)
            for k in range(64):
                self.work[t * 64 + k] = signal[k]
            if self.spc == 1:
                for k in range(64):
                    beats.append((signal[k][0] & 0xFFFF) | (t * 64 + k) << 16)
                continue
            for k in range(32):
                beats.append((signal[k][0] & 0xFFFF) | (signal[k + 32][0] & 0xFFFF) << 16 | (t * 64 + k) << 32)
        return beats

    def peek(self, a, b):
        return (self.work[a][0] & 0xFFFF) | (self.work[b][0] & 0xFFFF) << 16

    def pixel(self, half, row, col):
        if 16 * PART <= row < 16 * PART + 16 and 0 <= col < 64:
            return self.raw[half][(row - 16 * PART) * 64 + col]
        return 0

    def source(self, dest, iy, ix, half):
        beats = []
        for t in range(16):
            r = 16 * dest + t
            for u in range(65):
                beats.append(self.pixel(half, r + iy, ix + u) | self.pixel(half, r + iy + 1, ix + u) << 16)
        return beats

    # The lane of the destination takes its pixels from this partition's own
    # source beats, as if the other partitions held zeros
    def destination(self, iy, ix, half, fy, fx, wt, shift, ref_valid):
        lane_source = self.source(PART, iy, ix, half)
        accs = list(self.acc)
        returned = []
        slices = []
        for t in range(16):
            for c in range(64):
                left, right = lane_source[65 * t + c], lane_source[65 * t + c + 1]
                a = (16 - fx) * (left & 0xFFFF) + fx * (right & 0xFFFF)
                b = (16 - fx) * (left >> 16) + fx * (right >> 16)
                bil = ((16 - fy) * a + fy * b + 128) >> 8
                new, _ = arith.acc_update(self.acc[t * 64 + c], bil, wt, ref_valid)
                value = arith.slice_of(new, shift)[0]
                self.acc[t * 64 + c] = new
                slices.append(value)
                returned.append((new, value))
        for t in range(16):
            x = [(arith.win_unsigned(slices[t * 64 + c], self.w[c]), 0) for c in range(64)]
            spectrum = arith.fft64(x, False)
            for k in range(64):
                self.work[t * 64 + k] = spectrum[k]
        acc_known = self.acc_known
        self.acc_known = True
        return accs, acc_known, returned

    def read_acc(self, a):
        return [self.acc[a + n] for n in range(16)]


# ============================================================================
# Cycle schedule
# ============================================================================

class Schedule:
    def __init__(self, lat, model):
        self.lat = lat
        self.model = model
        self.spc = model.spc
        self.inputs = []
        self.expected = []
        self.now = 0
        self.last_pixel = 0

    def drive(self, cycle, kind, payload):
        self.inputs.append((cycle, kind, payload))

    def expect(self, kind, cycle, valid, bits, data):
        self.expected.append((kind, cycle, valid, bits, data))

    def start(self, op, arg):
        t0 = self.now
        self.drive(t0, IN_CONTROL, op << 20 | arg)
        self.drive(t0, IN_BUSY, 0)
        return t0

    def reset(self, cycles):
        self.drive(self.now, IN_RESET, 0)
        for n in range(1, cycles + 4):
            self.drive(self.now + n, IN_BUSY, 0)
        self.drive(self.now + cycles, IN_RESET, 1)
        self.now += cycles + 4

    # In test mode rst_n bypasses the reset synchronizer: test_mode alone
    # leaves a running operation busy, and rst_n then clears it at once. The
    # reset is released after test_mode falls, through the synchronizer.
    def reset_in_test_mode(self, cycles):
        self.drive(self.now, IN_TEST_MODE, 1)
        for n in range(1, 4):
            self.drive(self.now + n, IN_BUSY, 1)
        self.now += 3
        self.drive(self.now, IN_RESET, 0)
        for n in range(1, cycles + 1):
            self.drive(self.now + n, IN_BUSY, 0)
        self.drive(self.now + cycles, IN_TEST_MODE, 0)
        self.now += cycles + 1
        self.reset(1)

    # The bench holds rst_n low from time 0. A second pulse gives the internal
    # reset a falling edge even when its flop starts at 0 in a random-start run,
    # so that flops on gated clocks are cleared too.
    def power_up(self):
        self.drive(1, IN_RESET, 1)
        self.drive(3, IN_RESET, 0)
        self.drive(5, IN_RESET, 1)

    def stream(self, first, half, image, count=1024):
        for n in range(count):
            self.drive(first + n, IN_PIXEL, (n == 0) << 17 | half << 16 | image[n])
        self.last_pixel = max(self.last_pixel, first + count - 1)
        if count == 1024:
            self.model.raw[half] = list(image)

    # SPC = 2: pair i = 32 b + m, w(m) and w(m + 32), swapped for INV_ROW.
    # SPC = 1: sample i = 64 b + m, w(m), or w((m + 32) mod 64) for INV_ROW.
    def full_coefficients(self, t0, swap, count=None):
        w = self.model.w
        for i in range(1024 // self.spc if count is None else count):
            if self.spc == 1:
                value = w[(i + 32 * swap) % 64]
            else:
                m = i % 32
                value = w[m] << 16 | w[m + 32] if swap else w[m + 32] << 16 | w[m]
            self.drive(t0 + self.lat["WIN_LAT"] + i, IN_COEF, value)

    def fwd_row(self, half):
        t0 = self.start(OP_FWD_ROW, PART << 18 | half)
        self.full_coefficients(t0, False)
        self.model.fwd_row(half)
        self.now = t0 + self.lat["DONE_FWD_ROW"] + 1

    def fwd_col(self, to_ref):
        t0 = self.start(OP_FWD_COL, PART << 18 | to_ref)
        self.full_coefficients(t0, False)
        self.model.fwd_col(to_ref)
        self.now = t0 + self.lat["DONE_FWD_COL"] + 1

    # Phase 0 returns the partition's own slot; a dump returns every slot unchanged
    def ct(self, foreign=None):
        t0 = self.start(OP_CT, PART << 18)
        beats, incoming = self.model.ct(foreign)
        deadline = t0 + self.lat["DONE_CT"]
        for j, beat in enumerate(beats):
            if self.spc == 1:
                # Beat j leaves a cycle before the crossbar returns beat j:
                # read at edge 0, xin register at edge 4, write at edge 5
                self.expect(EXPECT_TIMED, t0 + CT_XIN_LAT - 1 + j, 1, BITS_LOW, beat)
            else:
                self.expect(EXPECT_ORDERED, deadline, 1, BITS_ALL, beat)
        for j, samples in enumerate(incoming):
            if self.spc == 1:
                self.drive(t0 + CT_XIN_LAT + j, IN_XIN, pack(samples))
            else:
                self.drive(t0 + CT_XIN_LAT + j, IN_XIN, pack(samples[0:2]) | pack(samples[2:4]) << 32)
        self.now = deadline + 1

    # At SPC = 1 each W beat may come later than the regular cycle by up to
    # `jitter` cycles, keeping its order and at least two cycles between
    # beats; `window` gives the coefficients of this step alone
    def whiten(self, lane, returned, jitter=0, rng=None, window=None):
        t0 = self.start(OP_WHITEN_INV_COL, PART << 18 | lane)
        beats = self.model.whiten(returned, window)
        window = window or self.model.w
        first = t0 + self.lat["WHITEN_XOUT_LAT"]
        if self.spc == 1:
            last = 0
            for i, (f_beat, r_beat) in enumerate(beats):
                self.expect(EXPECT_TIMED, first + 2 * i, 1, BITS_LOW, f_beat)
                self.expect(EXPECT_TIMED, first + 2 * i + 1, 2, BITS_LOW, r_beat)
                cycle = first + 2 * i + 1 + WHITEN_RETURN + (rng.randrange(jitter + 1) if jitter else 0)
                last = cycle = max(cycle, last + 2)
                ky = self.model.whiten_order(i)
                self.drive(cycle, IN_XIN, pack(returned[i]))
                self.drive(cycle, IN_COEF, window[(ky + 32) % 64])
            self.now = last + self.lat["DONE_AFTER_LAST_XIN"] + 1
            return
        for i, beat in enumerate(beats):
            self.expect(EXPECT_TIMED, first + i, 1, BITS_ALL, beat)
            ky = ((i % 64) // 2) + 32 * (i % 2)
            cycle = first + i + WHITEN_RETURN
            self.drive(cycle, IN_XIN, pack(returned[i]))
            self.drive(cycle, IN_COEF, window[(ky + 32) % 64] << (16 * lane))
        self.now = first + 1023 + WHITEN_RETURN + self.lat["DONE_AFTER_LAST_XIN"] + 1

    def inv_row(self):
        t0 = self.start(OP_INV_ROW, PART << 18)
        self.full_coefficients(t0, True)
        deadline = t0 + self.lat["DONE_INV_ROW"]
        for beat in self.model.inv_row():
            self.expect(EXPECT_UNORDERED, deadline, 1, BITS_BEAT_ADDRESS, beat)
        self.now = deadline + 1

    def peek(self, a, b):
        t0 = self.start(OP_PEEK, b << 10 | a)
        self.expect(EXPECT_TIMED, t0 + self.lat["PEEK_LAT"], 1, BITS_LOW, self.model.peek(a, b))
        self.now = t0 + self.lat["PEEK_LAT"] + 2

    def read_acc(self, a):
        t0 = self.start(OP_READ_ACC, PART << 18 | a)
        for n, value in enumerate(self.model.read_acc(a)):
            if self.spc == 1:
                self.expect(EXPECT_TIMED, t0 + self.lat["READ_LAT"] + n, 2, BITS_LOW, value)
            else:
                self.expect(EXPECT_TIMED, t0 + self.lat["READ_LAT"] + n, 2, BITS_HIGH, value << 32)
        self.now = t0 + self.lat["READ_LAT"] + 16

    def shift(self, step, jitter=0, rng=None):
        if self.spc == 1:
            self.shift_single(step, jitter, rng)
            return
        src, dest, dst, lane, iy, ix, half, fy, fx, wt, shift, ref_valid = step
        t0 = self.start(OP_SHIFT, shift_arg(step))
        first = t0 + self.lat["SRC_LAT"]
        beats = {}
        if src:
            for n, value in enumerate(self.model.source(dest, iy, ix, half)):
                beats[first + n] = (1, BITS_LOW, value)
        end = first + 16 * 65
        if dst:
            accs, acc_known, returned = self.model.destination(iy, ix, half, fy, fx, wt, shift, ref_valid)
            for t in range(16):
                for c in range(64):
                    cycle = first + 65 * t + c + 1
                    valid, bits, value = beats.get(cycle, (0, BITS_NONE, 0))
                    if acc_known:
                        bits = BITS_ALL if valid else BITS_HIGH
                    beats[cycle] = (valid | 2, bits, value | accs[t * 64 + c] << 32)
                    xin_cycle = cycle + LANE_RETURN
                    new, value = returned[t * 64 + c]
                    self.drive(xin_cycle, IN_XIN, new | value << 32)
                    self.drive(xin_cycle, IN_COEF, self.model.w[c] << (16 * lane))
            end = first + 65 * 15 + 64 + LANE_RETURN + self.lat["DONE_AFTER_LAST_XIN"]
        for cycle in sorted(beats):
            valid, bits, value = beats[cycle]
            self.expect(EXPECT_TIMED, cycle, valid, bits, value)
        self.now = end + 1

    # SPC = 1: source beat (t, u) every other cycle, acc(t, u - 1) in the cycle
    # after it; the new value returns with xin_valid and its slice in the next
    # cycle without it, at most one output every two cycles
    def shift_single(self, step, jitter, rng):
        src, dest, dst, lane, iy, ix, half, fy, fx, wt, shift, ref_valid = step
        t0 = self.start(OP_SHIFT, shift_arg(step))
        first = t0 + self.lat["SRC_LAT"]
        beats = {}
        if src:
            for n, value in enumerate(self.model.source(dest, iy, ix, half)):
                beats[first + 2 * n] = (1, BITS_LOW, value)
        end = first + 2 * (16 * 65 - 1)
        if dst:
            accs, acc_known, returned = self.model.destination(iy, ix, half, fy, fx, wt, shift, ref_valid)
            last = 0
            for t in range(16):
                for c in range(64):
                    cycle = first + 2 * (65 * t + c + 1) + 1
                    beats[cycle] = (2, BITS_LOW if acc_known else BITS_NONE, accs[t * 64 + c])
                    xin_cycle = cycle + LANE_RETURN + (rng.randrange(jitter + 1) if jitter else 0)
                    last = xin_cycle = max(xin_cycle, last + 2)
                    new, value = returned[t * 64 + c]
                    self.drive(xin_cycle, IN_XIN, new)
                    self.drive(xin_cycle + 1, IN_XIN_DATA, value)
                    self.drive(xin_cycle + 1, IN_COEF, self.model.w[c])
            end = last + self.lat["DONE_AFTER_LAST_XIN"]
        for cycle in sorted(beats):
            valid, bits, value = beats[cycle]
            self.expect(EXPECT_TIMED, cycle, valid, bits, value)
        self.now = end + 1

    def finish(self):
        self.now = max(self.now, self.last_pixel + 1) + 20
        self.drive(self.now, IN_END, 0)

    def write(self, folder, name):
        inputs = sorted(self.inputs, key=lambda line: line[0])
        generator = os.path.relpath(os.path.abspath(__file__), ROOT)
        header = ("// Generated by %s, do not edit: run it to rewrite the vectors of tests/unit/part/fie_part_tb.sv\n"
                  % generator)
        with open(os.path.join(folder, name + ".in.hex"), "w") as out:
            out.write(header)
            out.write("// {kind[3:0], cycle[23:0], payload[63:0]}\n")
            for cycle, kind, payload in inputs:
                out.write("%x%06x%016x\n" % (kind, cycle, payload))
        with open(os.path.join(folder, name + ".out.hex"), "w") as out:
            out.write(header)
            out.write("// {kind[3:0], cycle[23:0], valid[3:0], bits[3:0], data[63:0]}\n")
            for kind, cycle, valid, bits, data in self.expected:
                out.write("%x%06x%x%x%016x\n" % (kind, cycle, valid, bits, data))


# ============================================================================
# Stimulus
# ============================================================================

def random_window(rng):
    window = [rng.randrange(0, 0x8000) for _ in range(64)]
    window[0] = 0x7FFF
    window[17] = 0
    return window


def random_pixels(rng):
    return [rng.randrange(0, 0x10000) for _ in range(1024)]


def random_beats(rng, count, low, high):
    return [tuple(rng.randrange(low, high) for _ in range(4)) for _ in range(count)]


# ============================================================================
# Runs
# ============================================================================

def run_passes(lat, spc):
    rng = random.Random(SEED)
    window = random_window(rng)
    pixels = [random_pixels(rng) for _ in range(4)]
    ct_in = random_beats(rng, 512, -32768, 32768)
    whiten_w = [(rng.randrange(-16384, 16385), rng.randrange(-16384, 16385)) for _ in range(1024)]
    bench = Schedule(lat, Partition(window, spc))
    if spc == 1:
        single_rng = random.Random(SEED + 2)
        ct_in = [beat[0:2] for beat in random_beats(single_rng, 1024, -32768, 32768)]

    bench.power_up()
    bench.stream(6, 0, pixels[0])
    bench.now = 1036
    bench.stream(1037, 1, pixels[1])

    bench.fwd_row(0)
    bench.ct(ct_in)
    bench.fwd_col(0)
    bench.ct()
    bench.fwd_col(1)
    bench.whiten(1, whiten_w)
    if spc == 1:
        bench.ct()
        bench.ct()
        bench.whiten(0, whiten_w[::-1], 3, single_rng)
    bench.ct()
    bench.inv_row()
    bench.ct()
    bench.peek(*PEEK_ADDRS)
    if spc == 1:
        extreme = list(whiten_w)
        extreme[64 * EXTREME_COLUMN:64 * EXTREME_COLUMN + 64] = EXTREME_W
        bench.whiten(0, extreme, window=FLAT_WINDOW)
        bench.peek(column_addr(24, EXTREME_COLUMN), column_addr(56, EXTREME_COLUMN))

    bench.shift(SHIFTS[0])
    bench.ct()
    bench.stream(bench.now + 1, 0, pixels[2])
    bench.shift(SHIFTS[1])
    bench.ct()

    for a in READ_ADDRS:
        bench.read_acc(a)

    bench.fwd_row(0)
    bench.ct()

    bench.stream(bench.now + 1, 0, pixels[3])
    bench.shift(SHIFT_FOREIGN)
    bench.now = max(bench.now, bench.last_pixel + 1)
    bench.fwd_row(0)
    bench.ct()

    if spc == 1:
        bench.shift(SHIFT_DEST_ONLY, 3, single_rng)
    else:
        bench.shift(SHIFT_DEST_ONLY)
    bench.ct()
    bench.read_acc(512 + 37)

    bench.finish()
    return bench


def run_reset(lat, spc):
    rng = random.Random(SEED + 1)
    window = random_window(rng)
    pixels = [random_pixels(rng) for _ in range(3)]
    bench = Schedule(lat, Partition(window, spc))

    bench.power_up()
    bench.stream(6, 0, pixels[0])
    bench.now = 1036
    bench.fwd_row(0)
    bench.ct()

    # Reset while the source pair FIFO is full, before the first source beat
    t0 = bench.start(OP_SHIFT, shift_arg((1, PART, 0, 0, 0, 1, 0)))
    bench.now = t0 + 8
    bench.reset(3)

    bench.stream(bench.now, 1, pixels[1])
    bench.now = bench.last_pixel + 2
    bench.fwd_row(1)
    bench.ct()

    # Reset in mid row pass, then the same pass again
    t0 = bench.start(OP_FWD_ROW, PART << 18 | 1)
    bench.full_coefficients(t0, False, 300 - lat["WIN_LAT"])
    bench.now = t0 + 300
    bench.reset(2)
    bench.fwd_row(1)
    bench.ct()

    # A short frame cut by a reset, then a whole frame from pix_first
    bench.stream(bench.now, 0, pixels[2], count=150)
    bench.now = bench.last_pixel + 1
    bench.reset(2)
    bench.stream(bench.now, 0, pixels[2][::-1])
    bench.now = bench.last_pixel + 2
    bench.fwd_row(0)
    bench.ct()

    # Reset in test mode in mid row pass, then the same pass again
    t0 = bench.start(OP_FWD_ROW, PART << 18)
    bench.full_coefficients(t0, False, 300 - lat["WIN_LAT"])
    bench.now = t0 + 300
    bench.reset_in_test_mode(3)
    bench.fwd_row(0)
    bench.ct()

    bench.finish()
    return bench


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else OUT_FOLDER
    os.makedirs(folder, exist_ok=True)
    for spc in SPC_BUILDS:
        lat = latencies(spc)
        suffix = "" if spc == 2 else "_spc%d" % spc
        run_passes(lat, spc).write(folder, "passes" + suffix)
        run_reset(lat, spc).write(folder, "reset" + suffix)
    return 0


if __name__ == "__main__":
    sys.exit(main())
