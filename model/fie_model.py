# ============================================================================
# fie_model.py : packet-level reference model of the engine
# ============================================================================

import sys

import numpy as np

import fie_arith

SIZE = 64
PIXELS = SIZE * SIZE
WINDOW_MAX = 0x7FFF

# A frame reaches SHIFT-ACC about 5,000 cycles after it starts, so a core reset within
# this many cycles of its last word loses it without touching the accumulator.
LOST_FRAME_CYCLES = 4000
# a record this many cycles after its frame's last word has been written into
# the result FIFO
HELD_RECORD_CYCLES = 30000
WORD_CYCLES = 3

TYPE_FRAME = 1
TYPE_WINDOW = 2
TYPE_WEIGHT = 3
TYPE_REF_RESET = 4
TYPE_READOUT = 5
PAYLOAD_WORDS = {TYPE_FRAME: PIXELS, TYPE_WINDOW: SIZE, TYPE_WEIGHT: 2, TYPE_REF_RESET: 0, TYPE_READOUT: 0}

KIND_WORD = 0
KIND_ACQ_RESET = 1
KIND_CORE_RESET = 2
KIND_DRAIN = 3
KIND_WAIT = 4
KIND_READY = 5
KIND_BOTH_RESET = 6

OUTPUT_WORD = 0
OUTPUT_DRAIN = 1


class ModelError(Exception):
    pass


# ============================================================================
# Vector arithmetic (bit-exact with fie_arith, along the last axis)
# ============================================================================

def sat16(value):
    return np.clip(value, -32768, 32767)


def twiddle_table(span, inverse):
    quarter = span // 4
    wr = np.zeros(span, dtype=np.int64)
    wi = np.zeros(span, dtype=np.int64)
    for q in range(4):
        for m in range(quarter):
            wr[q * quarter + m], wi[q * quarter + m] = fie_arith.twiddle(span, (0, 2, 1, 3)[q] * m, inverse)
    return wr, wi


TWIDDLES = {(span, inverse): twiddle_table(span, inverse) for span in (64, 16) for inverse in (False, True)}
BITREV = np.array([fie_arith.bitrev6(k) for k in range(SIZE)])


def butterfly(a, b):
    return sat16((a + b + 1) >> 1), sat16((a - b + 1) >> 1)


def fft_rows(re, im, inverse):
    shape = re.shape
    re = re.astype(np.int64).reshape(-1, SIZE)
    im = im.astype(np.int64).reshape(-1, SIZE)
    count = re.shape[0]

    for stage in range(3):
        span = SIZE >> (2 * stage)
        half = span // 2
        quarter = span // 4
        re = re.reshape(count, -1, span)
        im = im.reshape(count, -1, span)

        re_low, re_high = butterfly(re[..., :half], re[..., half:])
        im_low, im_high = butterfly(im[..., :half], im[..., half:])
        re = np.concatenate([re_low, re_high], axis=-1)
        im = np.concatenate([im_low, im_high], axis=-1)

        turn_re = re[..., 3 * quarter:].copy()
        turn_im = im[..., 3 * quarter:].copy()
        if inverse:
            re[..., 3 * quarter:] = sat16(-turn_im)
            im[..., 3 * quarter:] = turn_re
        else:
            re[..., 3 * quarter:] = turn_im
            im[..., 3 * quarter:] = sat16(-turn_re)

        parts_re = []
        parts_im = []
        for h in (0, half):
            low_re, high_re = butterfly(re[..., h:h + quarter], re[..., h + quarter:h + half])
            low_im, high_im = butterfly(im[..., h:h + quarter], im[..., h + quarter:h + half])
            parts_re += [low_re, high_re]
            parts_im += [low_im, high_im]
        re = np.concatenate(parts_re, axis=-1)
        im = np.concatenate(parts_im, axis=-1)

        if stage < 2:
            wr, wi = TWIDDLES[(span, inverse)]
            product_re = re * wr - im * wi
            product_im = re * wi + im * wr
            re = sat16((product_re + 8192) >> 14)
            im = sat16((product_im + 8192) >> 14)

    re = re.reshape(count, SIZE)[:, BITREV]
    im = im.reshape(count, SIZE)[:, BITREV]
    return re.reshape(shape), im.reshape(shape)


def win_unsigned(x, w):
    return (x * w + (1 << 15)) >> 16


def win_signed(value, w):
    return (value * w + (1 << 14)) >> 15


def whiten(f_re, f_im, r_re, r_im, ref_valid):
    pr = f_re * r_re + f_im * r_im
    pi = f_im * r_re - f_re * r_im
    if not ref_valid:
        return np.zeros_like(pr), np.zeros_like(pr)

    largest = np.maximum(np.abs(pr), np.abs(pi))
    shift = np.zeros_like(pr)
    for bit in range(16, 40):
        shift += (largest >> bit) > 0
    x = pr >> shift
    y = pi >> shift
    flip = x < 0
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)

    u = np.full_like(pr, fie_arith.CORDIC_GAIN)
    v = np.zeros_like(pr)
    for i in range(fie_arith.CORDIC_STEPS):
        up = y >= 0
        x, y = np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i))
        u, v = np.where(up, u - (v >> i), u + (v >> i)), np.where(up, v + (u >> i), v - (u >> i))

    u = np.where(flip, -u, u)
    v = np.where(flip, -v, v)
    floor = largest <= fie_arith.WHITEN_FLOOR
    return np.where(floor, 0, sat16(u)), np.where(floor, 0, sat16(v))


def forward_2d(image, window):
    row_re, row_im = fft_rows(win_unsigned(image, window[None, :]), np.zeros_like(image), False)
    col_re, col_im = fft_rows(win_signed(row_re.T, window[None, :]), win_signed(row_im.T, window[None, :]), False)
    return col_re.T, col_im.T


def inverse_2d(spectrum_re, spectrum_im, window):
    lowpass = np.roll(window, -32)
    col_re, col_im = fft_rows(win_signed(spectrum_re.T, lowpass[None, :]), win_signed(spectrum_im.T, lowpass[None, :]), True)
    row_re, row_im = fft_rows(win_signed(col_re.T, lowpass[None, :]), win_signed(col_im.T, lowpass[None, :]), True)
    return row_re, row_im


def measure(c, ref_valid):
    index = int(np.argmax(c))
    py, px = divmod(index, SIZE)
    v0 = int(c[py, px])
    if not ref_valid:
        return 0, 0, v0

    frac_y = fie_arith.fit_axis(int(c[(py - 1) % SIZE, px]), v0, int(c[(py + 1) % SIZE, px]))
    frac_x = fie_arith.fit_axis(int(c[py, (px - 1) % SIZE]), v0, int(c[py, (px + 1) % SIZE]))
    sy = py if py < 32 else py - 64
    sx = px if px < 32 else px - 64
    return fie_arith.wrap10(16 * sy + frac_y), fie_arith.wrap10(16 * sx + frac_x), v0


def shift_image(image, dy, dx):
    padded = np.zeros((3 * SIZE, 3 * SIZE), dtype=np.int64)
    padded[SIZE:2 * SIZE, SIZE:2 * SIZE] = image
    iy, fy = dy >> 4, dy & 15
    ix, fx = dx >> 4, dx & 15
    top = SIZE + iy
    left = SIZE + ix

    def window_at(row, col):
        return padded[row:row + SIZE, col:col + SIZE]

    a = (16 - fx) * window_at(top, left) + fx * window_at(top, left + 1)
    b = (16 - fx) * window_at(top + 1, left) + fx * window_at(top + 1, left + 1)
    return ((16 - fy) * a + fy * b + 128) >> 8


# ============================================================================
# Frame processing
# ============================================================================

class Core:
    def __init__(self):
        self.acc = None
        self.reset()

    def reset(self):
        self.window = np.full(SIZE, WINDOW_MAX, dtype=np.int64)
        self.weight = 1
        self.shift = 0
        self.ref_valid = False
        self.ref_re = None
        self.ref_im = None
        self.sticky = False
        self.errors = 0
        self.frame_number = 0

    def frame(self, pixels):
        image = np.asarray(pixels, dtype=np.int64).reshape(SIZE, SIZE)
        ref_valid = self.ref_valid

        f_re, f_im = forward_2d(image, self.window)
        if ref_valid:
            w_re, w_im = whiten(f_re, f_im, self.ref_re, self.ref_im, True)
        else:
            w_re, w_im = np.zeros_like(f_re), np.zeros_like(f_im)
        c, _ = inverse_2d(w_re, w_im, self.window)
        dy, dx, v0 = measure(c, ref_valid)

        total = self.weight * shift_image(image, dy, dx)
        if ref_valid:
            total = total + self.acc
        acc = np.minimum(total, 0xFFFFFFFF)
        shifted = acc >> self.shift
        slice_image = np.minimum(shifted, 0xFFFF)
        if (total > 0xFFFFFFFF).any() or (shifted > 0xFFFF).any():
            self.sticky = True
        self.acc = acc

        self.ref_re, self.ref_im = forward_2d(slice_image, self.window)
        self.ref_valid = True
        return {"dy": dy, "dx": dx, "peak": v0, "ref_valid": ref_valid, "sticky": self.sticky}


# ============================================================================
# Packet engine
# ============================================================================

class Engine:
    def __init__(self):
        self.core = Core()
        self.outputs = []
        self.records = []
        self.in_packet = False
        self.discarding = False
        self.last_event = None
        self.settled_acc = None
        self.undrained = []
        self.ready_held = False
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------
    def core_reset(self):
        self.core.reset()
        self.state = "header"
        self.packet_type = 0
        self.payload = []
        self.pending_window = None
        self.pending_weight = None
        self.pending_ref_reset = False

    def on_core_reset(self):
        if self.ready_held:
            self.on_held_reset()
            return
        records = [entry for entry in self.undrained if entry[0] == "record"]
        readouts = [entry for entry in self.undrained if entry[0] == "readout"]
        if readouts or len(records) > 1:
            raise ModelError("core reset with more than one undrained output: the outcome depends on timing")
        if records and records[0][2] > LOST_FRAME_CYCLES:
            raise ModelError("core reset too late after a frame: it may already have reached SHIFT-ACC")

        if self.undrained:
            del self.outputs[self.undrained[0][1]:]
        for entry in records:
            entry[3]["lost"] = True
        self.undrained = []
        self.core.acc = None if self.settled_acc is None else self.settled_acc.copy()
        self.core_reset()
        if self.in_packet:
            self.discarding = True

    # With res_tready held low since before the frames, every undrained record
    # waits whole in the result FIFO, its frame finished, and a readout has
    # filled the FIFO and stopped; the reset discards them all. The
    # accumulator keeps what those frames wrote.
    def on_held_reset(self):
        for kind, start, elapsed, detail in self.undrained:
            if not detail["held"]:
                raise ModelError("core reset with res_tready held: an undrained output began before the hold")
            if elapsed < HELD_RECORD_CYCLES:
                raise ModelError("core reset with res_tready held: an output may not yet be in the result FIFO")
        if self.undrained:
            del self.outputs[self.undrained[0][1]:]
        for kind, start, elapsed, detail in self.undrained:
            if kind == "record":
                detail["lost"] = True
        self.undrained = []
        self.core_reset()
        if self.in_packet:
            self.discarding = True

    # Both resets together: the core returns to its defaults, and the
    # in-packet flag is cleared, so the next word is a header.
    def on_both_reset(self):
        self.on_acq_reset()
        self.on_core_reset()
        self.discarding = False

    def on_acq_reset(self):
        if not self.in_packet and self.last_event == KIND_WORD:
            raise ModelError("acquisition reset right after a packet's last word: the outcome depends on timing")
        self.in_packet = False
        self.discarding = False
        if self.state != "header":
            if self.packet_type == TYPE_WINDOW:
                self.pending_window = None
            self.state = "header"
            self.payload = []

    # ------------------------------------------------------------------
    # Decoder
    # ------------------------------------------------------------------
    def count_error(self):
        if any(entry[0] in ("record", "readout") for entry in self.undrained):
            raise ModelError("error counted while an earlier output is undrained: its error count depends on timing")
        self.core.errors = min(self.core.errors + 1, 255)

    def drop(self):
        if self.packet_type == TYPE_WINDOW:
            self.pending_window = None
        self.count_error()
        self.payload = []

    def on_word(self, data, last):
        if self.discarding:
            if last:
                self.discarding = False
                self.in_packet = False
            return
        self.in_packet = not last

        if self.state == "skip":
            if last:
                self.state = "header"
            return

        if self.state == "header":
            self.packet_type = (data >> 12) & 0xF
            self.payload = []
            expected = PAYLOAD_WORDS.get(self.packet_type)
            if expected is None:
                self.count_error()
                self.state = "header" if last else "skip"
                return
            if expected == 0:
                if last:
                    self.complete()
                else:
                    self.drop()
                    self.state = "skip"
                return
            if last:
                self.drop()
                return
            self.state = "payload"
            return

        self.payload.append(data)
        expected = PAYLOAD_WORDS[self.packet_type]
        if len(self.payload) < expected:
            if last:
                self.drop()
                self.state = "header"
            return
        if last:
            self.complete()
            self.state = "header"
        else:
            self.drop()
            self.state = "skip"

    def complete(self):
        kind = self.packet_type
        if kind == TYPE_FRAME:
            self.run_frame(self.payload)
        elif kind == TYPE_WINDOW:
            self.pending_window = np.minimum(np.array(self.payload, dtype=np.int64), WINDOW_MAX)
        elif kind == TYPE_WEIGHT:
            self.pending_weight = (self.payload[0], min(self.payload[1] & 0x1F, 16))
        elif kind == TYPE_REF_RESET:
            self.pending_ref_reset = True
        elif kind == TYPE_READOUT:
            self.run_readout()
        self.payload = []

    # ------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------
    def emit(self, data, last):
        self.outputs.append((OUTPUT_WORD, (int(last) << 32) | (data & 0xFFFFFFFF)))

    def run_frame(self, pixels):
        core = self.core
        if self.pending_window is not None:
            core.window = self.pending_window
            self.pending_window = None
        if self.pending_weight is not None:
            core.weight, core.shift = self.pending_weight
            self.pending_weight = None
        if self.pending_ref_reset:
            core.ref_valid = False
            self.pending_ref_reset = False

        result = core.frame(pixels)
        result["number"] = core.frame_number
        result["errors"] = core.errors
        result["lost"] = False
        result["held"] = self.ready_held
        self.records.append(result)

        self.undrained.append(("record", len(self.outputs), 0, result))
        head = (1 << 28) | (core.frame_number << 16) | (core.errors << 8) | (int(result["ref_valid"]) << 1) | int(result["sticky"])
        self.emit(head, False)
        self.emit(((result["dy"] & 0xFFFF) << 16) | (result["dx"] & 0xFFFF), False)
        self.emit(result["peak"] & 0xFFFF, True)
        core.frame_number = (core.frame_number + 1) & 0xFFF

    def run_readout(self):
        if self.core.acc is None:
            raise ModelError("readout of an accumulator that no frame has written")
        self.undrained.append(("readout", len(self.outputs), 0, {"held": self.ready_held}))
        self.emit((2 << 28) | (self.core.errors << 8), False)
        values = self.core.acc.reshape(-1)
        for index, value in enumerate(values):
            self.emit(int(value), index == PIXELS - 1)

    # ------------------------------------------------------------------
    # Event loop
    # ------------------------------------------------------------------
    def run(self, events):
        for event in events:
            kind = event[0]
            if kind == KIND_WORD:
                self.on_word(event[1], event[2])
                self.age(WORD_CYCLES)
            elif kind == KIND_ACQ_RESET:
                self.on_acq_reset()
            elif kind == KIND_CORE_RESET:
                self.on_core_reset()
            elif kind == KIND_BOTH_RESET:
                self.on_both_reset()
            elif kind == KIND_DRAIN:
                self.outputs.append((OUTPUT_DRAIN, 0))
                self.undrained = []
                self.settled_acc = None if self.core.acc is None else self.core.acc.copy()
            elif kind == KIND_WAIT:
                self.age(event[1])
            elif kind == KIND_READY:
                self.ready_held = not event[1]
            else:
                raise ModelError("unknown event kind %d" % kind)
            self.last_event = kind
        return self.outputs

    def age(self, cycles):
        self.undrained = [(kind, start, elapsed + cycles, detail) for kind, start, elapsed, detail in self.undrained]


# ============================================================================
# Vector files
# ============================================================================

def encode_event(event):
    kind = event[0]
    if kind == KIND_WORD:
        return (int(event[2]) << 16) | (event[1] & 0xFFFF)
    if kind == KIND_WAIT:
        return (KIND_WAIT << 17) | (event[1] & 0xFFFF)
    if kind == KIND_READY:
        return (KIND_READY << 17) | int(event[1])
    return kind << 17


def encode_output(output):
    return (output[0] << 36) | output[1]


def decode_events(lines):
    events = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        value = int(text, 16)
        kind = value >> 17
        if kind == KIND_WORD:
            events.append((KIND_WORD, value & 0xFFFF, bool((value >> 16) & 1)))
        elif kind == KIND_WAIT:
            events.append((KIND_WAIT, value & 0xFFFF))
        elif kind == KIND_READY:
            events.append((KIND_READY, value & 1))
        elif kind in (KIND_ACQ_RESET, KIND_CORE_RESET, KIND_BOTH_RESET, KIND_DRAIN):
            events.append((kind,))
        else:
            raise ModelError("unparsed input line: %s" % text)
    return events


def simulate(events):
    engine = Engine()
    engine.run(events)
    return engine


# ============================================================================
# Stimulus functions
# ============================================================================

def hann_window():
    return [min(WINDOW_MAX, int(np.floor(32767 * 0.5 * (1 - np.cos(2 * np.pi * n / SIZE)) + 0.5))) for n in range(SIZE)]


def tukey_window(taper):
    entries = []
    for n in range(SIZE):
        t = n / SIZE
        edge = min(t, 1 - t)
        value = 1.0 if edge >= taper / 2 else 0.5 * (1 - np.cos(2 * np.pi * edge / taper))
        entries.append(min(WINDOW_MAX, int(np.floor(32767 * value + 0.5))))
    return entries


def texture(seed, dy, dx, noise=1500, noise_seed=0, band=0.35, contrast=12000, level=32768, waves=400):
    scene = np.random.default_rng(seed)
    radius = band * np.sqrt(scene.uniform(0, 1, waves))
    angle = scene.uniform(0, 2 * np.pi, waves)
    phase = scene.uniform(0, 2 * np.pi, waves)
    fy = radius * np.cos(angle)
    fx = radius * np.sin(angle)

    y = np.arange(SIZE)[:, None, None] - dy
    x = np.arange(SIZE)[None, :, None] - dx
    image = level + contrast * np.sqrt(2.0 / waves) * np.cos(2 * np.pi * (fy * y + fx * x) + phase).sum(axis=2)
    image += np.random.default_rng(noise_seed).normal(0, noise, image.shape)
    return np.clip(np.rint(image), 0, 65535).astype(np.int64)


def band_limited(seed, band, low=2000, high=60000, lowest=0.0):
    """Scene periodic on 64 x 64: one cosine of equal amplitude and random phase at every
    frequency (ky, kx) of one half-plane with |ky|, |kx| <= 31 and lowest < |k| / 64 <= band,
    scaled linearly to low .. high, without noise."""
    phases = np.random.default_rng(seed)
    y = np.arange(SIZE)[:, None]
    x = np.arange(SIZE)[None, :]
    image = np.zeros((SIZE, SIZE))
    for ky in range(0, 32):
        for kx in range(-31, 32):
            if ky == 0 and kx <= 0:
                continue
            if lowest < np.hypot(ky, kx) / SIZE <= band:
                image += np.cos(2 * np.pi * (ky * y + kx * x) / SIZE + phases.uniform(0, 2 * np.pi))
    image = (image - image.min()) / (image.max() - image.min())
    return np.rint(low + (high - low) * image).astype(np.int64)


def packet(kind, payload, low=0):
    words = [(kind << 12) | (low & 0xFFF)] + [int(value) & 0xFFFF for value in payload]
    return [(KIND_WORD, word, index == len(words) - 1) for index, word in enumerate(words)]


def frame_packet(image):
    return packet(TYPE_FRAME, np.asarray(image).reshape(-1))


def window_packet(entries):
    return packet(TYPE_WINDOW, entries)


def weight_packet(weight, shift):
    return packet(TYPE_WEIGHT, [weight, shift])


def ref_reset_packet():
    return packet(TYPE_REF_RESET, [])


def readout_packet():
    return packet(TYPE_READOUT, [])


def decode_records(outputs):
    words = [value & 0xFFFFFFFF for kind, value in outputs if kind == OUTPUT_WORD]
    records = []
    index = 0
    while index < len(words):
        head = words[index]
        if head >> 28 == 1:
            dy = (words[index + 1] >> 16) & 0xFFFF
            dx = words[index + 1] & 0xFFFF
            records.append({
                "number": (head >> 16) & 0xFFF,
                "errors": (head >> 8) & 0xFF,
                "ref_valid": (head >> 1) & 1,
                "sticky": head & 1,
                "dy": dy - 0x10000 if dy & 0x8000 else dy,
                "dx": dx - 0x10000 if dx & 0x8000 else dx,
                "peak": words[index + 2] - 0x10000 if words[index + 2] & 0x8000 else words[index + 2],
            })
            index += 3
        elif head >> 28 == 2:
            records.append({"readout": words[index + 1:index + 1 + PIXELS], "errors": (head >> 8) & 0xFF})
            index += 1 + PIXELS
        else:
            raise ModelError("unparsed output word %08x" % head)
    return records


if __name__ == "__main__":
    import selftest

    if sys.argv[1:] != ["--self-test"]:
        sys.exit("usage: fie_model.py --self-test")
    sys.exit(selftest.main())
