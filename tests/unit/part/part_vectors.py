# ============================================================================
# part_vectors.py : stimulus and expected beats of the partition bench
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fie_arith as arith

SEED = 2024
PART = 2
WHITEN_DELAY = 23

# Latencies as the package gives them, read from the package source
LATENCY_NAMES = ("WIN_LAT", "SRC_LAT", "WHITEN_XOUT_LAT", "READ_LAT", "PEEK_LAT", "FLUSH_CYCLES", "DONE_FWD_ROW",
                 "DONE_CT", "DONE_FWD_COL", "DONE_INV_ROW", "DONE_AFTER_LAST_XIN")

# Shift steps: (source on, destination served, destination on, lane, iy, ix, half,
#               fy, fx, weight, slice shift, reference valid)
SHIFTS = (
    (1, PART, 1, 0, -3, -5, 0, 5, 11, 300, 4, 0),
    (1, PART, 1, 1, 1, 6, 1, 9, 2, 0xFFFF, 16, 1),
)
PEEK_ADDRS = (5, 0x3A7)
READ_ADDRS = (0, 37, 1008, 1017)


def latencies(root):
    values = {}
    text = open(os.path.join(root, "rtl", "fie_pkg.sv")).read()
    for line in text.splitlines():
        words = line.replace(";", "").split()
        if len(words) >= 5 and words[0] == "localparam" and words[2] in LATENCY_NAMES:
            expression = " ".join(words[4:])
            values[words[2]] = eval(expression, {}, dict(values))
    return values


# ============================================================================
# Stimulus
# ============================================================================

def stimulus():
    rng = random.Random(SEED)
    window = [rng.randrange(0, 0x8000) for _ in range(64)]
    window[0] = 0x7FFF
    window[17] = 0
    pixels = [[rng.randrange(0, 0x10000) for _ in range(1024)] for _ in range(3)]
    ct_in = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768),
              rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(512)]
    whiten_w = [(rng.randrange(-16384, 16385), rng.randrange(-16384, 16385)) for _ in range(1024)]
    return window, pixels, ct_in, whiten_w


def shift_arg(step):
    src, dest, dst, lane, iy, ix, half = step[:7]
    return (src | dest << 1 | dst << 3 | lane << 4 | (iy & 63) << 5 | (ix & 63) << 11 | half << 17
            | PART << 18)


def pack(c):
    return (c[0] & 0xFFFF) | (c[1] & 0xFFFF) << 16


def write_stimulus(folder):
    window, pixels, ct_in, whiten_w = stimulus()
    with open(os.path.join(folder, "window.hex"), "w") as out:
        out.writelines("%04x\n" % w for w in window)
    for index, image in enumerate(pixels):
        with open(os.path.join(folder, "pixels%d.hex" % index), "w") as out:
            out.writelines("%04x\n" % v for v in image)
    with open(os.path.join(folder, "ct_in.hex"), "w") as out:
        out.writelines("%016x\n" % (pack(b[0:2]) | pack(b[2:4]) << 32) for b in ct_in)
    with open(os.path.join(folder, "whiten_w.hex"), "w") as out:
        out.writelines("%08x\n" % pack(w) for w in whiten_w)
    params = [PART]
    for step in SHIFTS:
        params += [shift_arg(step), step[7], step[8], step[9], step[10], step[11]]
    params += [PEEK_ADDRS[0] | PEEK_ADDRS[1] << 10]
    params += list(READ_ADDRS)
    with open(os.path.join(folder, "params.hex"), "w") as out:
        out.writelines("%08x\n" % v for v in params)


# ============================================================================
# Partition model at local addresses
# ============================================================================

def column_addr(y, c):
    return (y & 15) << 6 | (y >> 4) << 4 | c


class Partition:
    def __init__(self, window):
        self.w = window
        self.work = [(0, 0)] * 1024
        self.ref = [(0, 0)] * 1024
        self.acc = [0] * 1024
        self.raw = [[0] * 1024, [0] * 1024]

    def fwd_row(self, half):
        for t in range(16):
            x = [(arith.win_unsigned(self.raw[half][t * 64 + n], self.w[n]), 0) for n in range(64)]
            spectrum = arith.fft64(x, False)
            for k in range(64):
                self.work[t * 64 + k] = spectrum[k]

    def ct(self, incoming):
        beats = []
        for j in range(512):
            k, t, c = j >> 7, (j >> 3) & 15, j & 7
            lo = t << 6 | (PART ^ k) << 4 | c
            beats.append(pack(self.work[lo]) | pack(self.work[lo | 8]) << 32)
        for j in range(512):
            k, t, c = j >> 7, (j >> 3) & 15, j & 7
            lo = t << 6 | (PART ^ k) << 4 | c
            if incoming is not None and k != 0:
                self.work[lo] = incoming[j][0:2]
                self.work[lo | 8] = incoming[j][2:4]
        return beats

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

    def whiten(self, returned):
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

    def inv_row(self):
        beats = set()
        for t in range(16):
            x = [arith.win_signed(self.work[t * 64 + k], self.w[(k + 32) % 64]) for k in range(64)]
            signal = arith.fft64(x, True)
            for k in range(64):
                self.work[t * 64 + k] = signal[k]
            for k in range(32):
                beats.add((signal[k][0] & 0xFFFF) | (signal[k + 32][0] & 0xFFFF) << 16 | (t * 64 + k) << 32)
        return beats

    def peek(self, a, b):
        return (self.work[a][0] & 0xFFFF) | (self.work[b][0] & 0xFFFF) << 16

    def pixel(self, half, row, col):
        if 16 * PART <= row < 16 * PART + 16 and 0 <= col < 64:
            return self.raw[half][(row - 16 * PART) * 64 + col]
        return 0

    def shift(self, step):
        src, dest, dst, lane, iy, ix, half, fy, fx, wt, shift, ref_valid = step
        source = []
        accs = []
        for t in range(16):
            r = 16 * dest + t
            row = []
            for u in range(65):
                row.append((self.pixel(half, r + iy, ix + u), self.pixel(half, r + iy + 1, ix + u)))
            source.append(row)
            accs.append([self.acc[t * 64 + c] for c in range(64)])
        slices = []
        for t in range(16):
            for c in range(64):
                p00, p10 = source[t][c]
                p01, p11 = source[t][c + 1]
                a = (16 - fx) * p00 + fx * p01
                b = (16 - fx) * p10 + fx * p11
                bil = ((16 - fy) * a + fy * b + 128) >> 8
                new, _ = arith.acc_update(self.acc[t * 64 + c], bil, wt, ref_valid)
                self.acc[t * 64 + c] = new
                slices.append(arith.slice_of(new, shift)[0])
        for t in range(16):
            x = [(arith.win_unsigned(slices[t * 64 + c], self.w[c]), 0) for c in range(64)]
            spectrum = arith.fft64(x, False)
            for k in range(64):
                self.work[t * 64 + k] = spectrum[k]
        source_beats = [lo | hi << 16 for row in source for lo, hi in row]
        acc_beats = [v for row in accs for v in row]
        return source_beats, acc_beats

    def read_acc(self, a):
        return [self.acc[(a + n) % 1024] for n in range(16)]


# ============================================================================
# Check of the observed beats
# ============================================================================

def observed(folder):
    steps = {}
    order = []
    with open(os.path.join(folder, "observed.txt")) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag not in steps:
                steps[tag] = []
                order.append(tag)
            steps[tag].append(words[1:])
    return steps, order


def check(root, folder, sim_failed):
    lat = latencies(root)
    window, pixels, ct_in, whiten_w = stimulus()
    model = Partition(window)
    model.raw[0] = list(pixels[0])
    model.raw[1] = list(pixels[1])
    steps, _ = observed(folder)
    results = []

    def beats(tag, lane_mask=3):
        found = []
        for words in steps.get(tag, []):
            if words[0] == "beat":
                rel, valid, data = int(words[1]), int(words[2]), int(words[3], 16)
                if valid & lane_mask:
                    found.append((rel, valid, data))
        return found

    def verdict(name, ok, detail=""):
        results.append((name, ok))
        print("%-34s %s %s" % (name, "pass" if ok else "FAIL", detail))

    def timed(name, tag, expected, first, mask=0xFFFFFFFFFFFFFFFF, lane=1, step=1):
        got = [(rel, data & mask) for rel, valid, data in beats(tag, lane)]
        want = [(first + i * step, v & mask) for i, v in enumerate(expected)]
        bad = [i for i in range(max(len(got), len(want)))
               if i >= len(got) or i >= len(want) or got[i] != want[i]]
        detail = "%d beats" % len(got)
        if bad:
            i = bad[0]
            detail += ", %d wrong, first at %d: got %s want %s" % (
                len(bad), i, got[i] if i < len(got) else None, want[i] if i < len(want) else None)
        verdict(name, not bad, detail)

    def done(name, tag, key):
        rows = [w for w in steps.get(tag, []) if w[0] == "done"]
        if not rows:
            verdict(name, False, "no measurement")
            return
        value = int(rows[0][1])
        verdict(name, value <= lat[key], "%d <= %s = %d" % (value, key, lat[key]))

    def dump(name, tag):
        timed(name, tag, model.ct(None), 5)

    model.fwd_row(0)
    done("FWD_ROW last write", "fwd_row0", "DONE_FWD_ROW")
    timed("CT1 out (FWD_ROW result)", "ct1", model.ct(ct_in), 5)
    done("CT1 last write", "ct1", "DONE_CT")
    model.fwd_col(False)
    done("FWD_COL last write", "fwd_col0", "DONE_FWD_COL")
    dump("FWD_COL result (CT1 in)", "dump1")
    model.fwd_col(True)
    done("FWD_COL to ref last write", "fwd_col1", "DONE_FWD_COL")
    timed("WHITEN out (F and R)", "whiten", model.whiten(whiten_w), lat["WHITEN_XOUT_LAT"])
    done("WHITEN last write after xin", "whiten", "DONE_AFTER_LAST_XIN")
    dump("INV_COL result", "dump2")
    expected = model.inv_row()
    got = [data & ((1 << 42) - 1) for rel, valid, data in beats("inv_row")]
    verdict("INV_ROW out (set)", set(got) == expected and len(got) == 512 and all(
        v == 1 for rel, v, d in beats("inv_row")), "%d beats" % len(got))
    done("INV_ROW last write", "inv_row", "DONE_INV_ROW")
    dump("INV_ROW result", "dump3")
    timed("PEEK", "peek", [model.peek(*PEEK_ADDRS)], lat["PEEK_LAT"], mask=0xFFFFFFFF)

    for number, step in enumerate(SHIFTS):
        tag = "shift%d" % number
        source_beats, acc_beats = model.shift(step)
        timed("SHIFT%d source beats" % number, tag, source_beats, lat["SRC_LAT"], mask=0xFFFFFFFF, lane=1)
        got = [(rel, data >> 32) for rel, valid, data in beats(tag, 2)]
        want = [(lat["SRC_LAT"] + 65 * (i // 64) + i % 64 + 1, v) for i, v in enumerate(acc_beats)]
        if number == 0:
            ok = [g[0] for g in got] == [w[0] for w in want]
            verdict("SHIFT0 acc beat timing", ok, "%d beats" % len(got))
        else:
            bad = [i for i in range(max(len(got), len(want)))
                   if i >= len(got) or i >= len(want) or got[i] != want[i]]
            verdict("SHIFT1 acc beats", not bad, "%d beats%s" % (len(got), ", first bad %d" % bad[0] if bad else ""))
        done("SHIFT%d last write after xin" % number, tag, "DONE_AFTER_LAST_XIN")
        dump("SHIFT%d spectrum" % number, "dump%d" % (4 + number))

    for number, a in enumerate(READ_ADDRS):
        timed("READ_ACC %d" % a, "read%d" % number, [v << 32 for v in model.read_acc(a)], lat["READ_LAT"],
              mask=0xFFFFFFFF00000000, lane=2)

    model.raw[0] = list(pixels[2])
    model.fwd_row(0)
    dump("FWD_ROW of pixels written in SHIFT", "dump6")

    for words in steps.get("error", []):
        verdict("bench error", False, " ".join(words))
    if "end" not in steps:
        verdict("bench reached the end", False)
    if sim_failed:
        verdict("simulation without assertion failure", False, "see sim.log")

    failed = sum(1 for _, ok in results if not ok)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return failed


def main():
    root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
    command, folder = sys.argv[1], sys.argv[2]
    if command == "gen":
        write_stimulus(folder)
        lat = latencies(root)
        with open(os.path.join(folder, "latency.txt"), "w") as out:
            out.writelines("%s %d\n" % (k, lat[k]) for k in LATENCY_NAMES)
        return 0
    sim_failed = len(sys.argv) > 3 and sys.argv[3] != "0"
    return 1 if check(root, folder, sim_failed) else 0


if __name__ == "__main__":
    sys.exit(main())
