"""Reference model of Elderberry-CONV, bit-exact at the ports but without cycle timing.

Weight packets take effect in stream order ahead of the frames that follow them. This matches
the unit only while no packet targets a set in use by a frame in flight, because such a packet
waits for that frame.
"""

import re

import numpy as np

PARTS = 8
STRIPE = 30
WIDTH = PARTS * STRIPE
MAX_CIN = 32
TAP_SETS = 2
PW_SETS = 4
QUEUE_DEPTH = 4

KIND_TAPS = 1
KIND_POINTWISE = 2

ENTRY_PIXEL = 1
ENTRY_ELEMENT = 2
ENTRY_COLUMN = 3
ENTRY_DEPTHWISE = 4
ENTRY_TAP = 5

SITE_DEPTHWISE = 0
SITE_ACCUMULATOR = 1
SITE_WEIGHT = 2
SITE_TAP_WORD = 3
SITE_COLUMN_SUM = 4
SITE_SEGMENT = 5

MASK24 = (1 << 24) - 1
MASK33 = (1 << 33) - 1


# arithmetic

def sat8(value):
    return np.clip(value, -128, 127)


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def flip(value, bit, bits):
    return wrap(value ^ (1 << bit), bits)


def depthwise_sum(taps, window):
    """D for one channel: taps[9] against window[3][3] (kernel row a, kernel column b)."""
    taps = np.asarray(taps, np.int64).reshape(3, 3)
    return int((taps * np.asarray(window, np.int64)).sum())


def requantize(value, shift):
    return sat8(rshr(value, shift))


# checks

def residue_reference(taps, window):
    """(sum of (w mod 3) * (p mod 3)) mod 3, taps (..., 3, 3) against window (..., 3, 3)."""
    taps = np.asarray(taps, np.int64) % 3
    window = np.asarray(window, np.int64) % 3
    return (taps * window).sum(axis=(-2, -1)) % 3


def residue_fails(depthwise, reference):
    return bool(np.any(np.asarray(depthwise, np.int64) % 3 != reference))


def row_fails(weight_sums, d, accumulators):
    expected = int(np.dot(np.asarray(weight_sums, np.int64), np.asarray(d, np.int64)))
    return (expected - int(np.sum(accumulators, dtype=np.int64))) & MASK24 != 0


def column_engine(weights, column_vector):
    """sum over c of W[o][c] * V[c] modulo 2^24, per output channel."""
    return (np.asarray(weights, np.int64) @ np.asarray(column_vector, np.int64)) & MASK24


def column_fails(column_sums, weights, column_vector):
    return (np.asarray(column_sums, np.int64) & MASK24) != column_engine(weights, column_vector)


def segment_term(taps, window, depthwise, column):
    """E for one channel of the pixel at stripe column j = column."""
    taps = np.asarray(taps, np.int64).reshape(3, 3)
    window = np.asarray(window, np.int64)
    centre = window[:, 1]
    row_sums = taps.sum(axis=1)
    term = depthwise - int((row_sums * centre).sum())
    if column == 0:
        term -= int((taps[:, 0] * window[:, 0] - taps[:, 2] * centre).sum())
    if column == STRIPE - 1:
        term -= int((taps[:, 2] * window[:, 2] - taps[:, 0] * centre).sum())
    return term


def tap_sum_fails(taps, stored_sum):
    return (int(np.sum(taps)) - stored_sum) & 0xFFF != 0


# register fields

class Layer:
    def __init__(self, groups=1, tap_set=0, pw_set=0, dw_shift=0, pw_shift=0):
        self.groups = groups
        self.tap_set = tap_set
        self.pw_set = pw_set
        self.dw_shift = dw_shift
        self.pw_shift = pw_shift

    @classmethod
    def decode(cls, word):
        return cls(groups=(word & 3) + 1,
                   tap_set=(word >> 4) & 1,
                   pw_set=(word >> 8) & 3,
                   dw_shift=(word >> 16) & 0xF,
                   pw_shift=(word >> 24) & 0x1F)

    def encode(self):
        return ((self.groups - 1) & 3) | (self.tap_set << 4) | (self.pw_set << 8) \
            | (self.dw_shift << 16) | (self.pw_shift << 24)

    @property
    def cin(self):
        return 8 * self.groups

    @property
    def pw_shift_used(self):
        return min(self.pw_shift, 23)


def frame_rows(height_word):
    return max(height_word & 0x3FF, 2)


class Fault:
    def __init__(self, arm=0, persist=0, site=0, part=0, chan=0, col=0, bit=0):
        self.arm = arm
        self.persist = persist
        self.site = site
        self.part = part
        self.chan = chan
        self.col = col
        self.bit = bit
        self.spent = False

    @classmethod
    def decode(cls, word):
        return cls(arm=word & 1,
                   persist=(word >> 1) & 1,
                   site=(word >> 2) & 7,
                   part=(word >> 5) & 7,
                   chan=(word >> 8) & 0x1F,
                   col=(word >> 13) & 0x1F,
                   bit=(word >> 18) & 0x1F)

    def encode(self):
        return self.arm | (self.persist << 1) | (self.site << 2) | (self.part << 5) \
            | (self.chan << 8) | (self.col << 13) | (self.bit << 18)

    def aims_at(self, site, part):
        return bool(self.arm) and self.site == site and self.part == part

    def fire(self):
        # call on a match only, because a once fault is used up by its first match
        if self.persist:
            return True
        if self.spent:
            return False
        self.spent = True
        return True


# stream encoders

HEADER_IGNORED = (((1 << 60) - 1) & ~(3 << 56) & ~0x1F)


def header_beat(kind, weight_set, channels, junk=0):
    return (kind << 60) | ((weight_set & 3) << 56) | ((channels - 1) & 0x1F) \
        | (junk & HEADER_IGNORED)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=8):
    raw = np.array([(word >> (8 * index)) & 0xFF for index in range(count)], np.int64)
    return np.where(raw >= 128, raw - 256, raw)


def tap_packet(tap_set, taps, rng=None):
    """Beats (tlast, tdata) of a tap packet; taps is (channels, 9). rng fills ignored bits."""
    taps = np.asarray(taps, np.int64)
    channels = taps.shape[0]
    header_junk = 0
    set_field = tap_set
    if rng is not None:
        header_junk = int(rng.integers(0, 1 << 60, dtype=np.uint64))
        set_field = tap_set | (int(rng.integers(0, 2)) << 1)
    beats = [header_beat(KIND_TAPS, set_field, channels, header_junk)]
    for channel in range(channels):
        beats.append(pack_bytes(taps[channel, :8]))
        tail = [taps[channel, 8]]
        if rng is not None:
            tail += list(rng.integers(0, 256, 7))
        beats.append(pack_bytes(tail))
    return [(int(index == len(beats) - 1), beat) for index, beat in enumerate(beats)]


def pointwise_packet(pw_set, weights, rng=None):
    """Beats of a pointwise packet; weights is W[o][c], shape (C, channels)."""
    weights = np.asarray(weights, np.int64)
    columns, channels = weights.shape
    header_junk = 0
    if rng is not None:
        header_junk = int(rng.integers(0, 1 << 60, dtype=np.uint64))
    beats = [header_beat(KIND_POINTWISE, pw_set, channels, header_junk)]
    for channel in range(channels):
        for half in range(2):
            values = []
            for index in range(8):
                output = 8 * half + index
                if output < columns:
                    values.append(weights[output, channel])
                elif rng is not None:
                    values.append(int(rng.integers(0, 256)))
                else:
                    values.append(0)
            beats.append(pack_bytes(values))
    return [(int(index == len(beats) - 1), beat) for index, beat in enumerate(beats)]


def feature_order(groups):
    """(image column, channel group) of every beat of one row, in stream order."""
    order = []
    for step in range(STRIPE):
        for group in range(groups):
            for part in range(PARTS):
                if part == 0 and step == 0:
                    continue
                order.append((STRIPE * part + step - 1, group))
    for group in range(groups):
        order.append((WIDTH - 1, group))
    return order


def feature_beats(image):
    """Beats of one frame; image is (H, 240, CIN) int8."""
    image = np.asarray(image, np.int64)
    rows, width, cin = image.shape
    assert width == WIDTH and cin % 8 == 0
    order = feature_order(cin // 8)
    beats = []
    for row in range(rows):
        for column, group in order:
            beats.append(pack_bytes(image[row, column, 8 * group:8 * group + 8]))
    return [(int(index == len(beats) - 1), beat) for index, beat in enumerate(beats)]


def decode_frame(beats, groups, rows):
    """Image of one frame from its beats; also returns whether every tlast was right."""
    order = feature_order(groups)
    assert len(beats) == rows * len(order)
    image = np.zeros((rows, WIDTH, 8 * groups), np.int64)
    tlast_ok = True
    index = 0
    for row in range(rows):
        for column, group in order:
            tlast, data = beats[index]
            if tlast != int(index == len(beats) - 1):
                tlast_ok = False
            image[row, column, 8 * group:8 * group + 8] = unpack_bytes(data)
            index += 1
    return image, tlast_ok


def result_beat(values):
    """Beat of one output channel of a pixel group; values[k] is partition k's byte."""
    return pack_bytes(values)


# weight memories

def tap_words(taps):
    total = int(np.sum(taps)) & 0xFFF
    words = []
    for row in range(3):
        word = pack_bytes(taps[3 * row:3 * row + 3])
        word |= ((total >> (4 * row)) & 0xF) << 24
        words.append(word)
    return words


def read_tap_words(words):
    taps = np.concatenate([unpack_bytes(word, 3) for word in words])
    stored = 0
    for row, word in enumerate(words):
        stored |= ((word >> 24) & 0xF) << (4 * row)
    return taps, stored


class WeightStore:
    def __init__(self, columns):
        self.columns = columns
        self.tap_memory = np.zeros((PARTS, TAP_SETS, MAX_CIN, 3), np.int64)
        self.tap_loaded = np.zeros((TAP_SETS, MAX_CIN), bool)
        self.weight_memory = np.zeros((PARTS, PW_SETS, columns, MAX_CIN), np.int64)
        self.weight_sums = np.zeros((PW_SETS, MAX_CIN), np.int64)
        self.weight_loaded = np.zeros((PW_SETS, MAX_CIN), bool)

    def taps(self, part, tap_set, cin):
        if not self.tap_loaded[tap_set, :cin].all():
            raise ValueError(f"tap set {tap_set} not loaded for {cin} channels")
        taps = np.zeros((cin, 9), np.int64)
        stored = np.zeros(cin, np.int64)
        for channel in range(cin):
            taps[channel], stored[channel] = read_tap_words(self.tap_memory[part, tap_set, channel])
        return taps, stored

    def weights(self, part, pw_set, cin):
        if not self.weight_loaded[pw_set, :cin].all():
            raise ValueError(f"pointwise set {pw_set} not loaded for {cin} channels")
        return self.weight_memory[part, pw_set, :, :cin].copy(), self.weight_sums[pw_set, :cin].copy()


# unit

class Pixel:
    __slots__ = ("D", "d", "A", "y", "E", "residue_error", "row_error")


class Tile:
    def __init__(self, cin, columns):
        self.column_vector = np.zeros(cin, np.int64)
        self.segment = np.zeros(cin, np.int64)
        self.column_sums = np.zeros(columns, np.int64)
        self.tap_bad = np.zeros(cin, bool)
        self.uncorrected = []


class TileEntry:
    def __init__(self, kind, part, row, chan, first, last, tap_set, pw_set, frame):
        self.kind = kind
        self.part = part
        self.row = row
        self.chan = chan
        self.first = first
        self.last = last
        self.tap_set = tap_set
        self.pw_set = pw_set
        self.frame = frame

    @property
    def log0(self):
        return (1 << 31) | (self.kind << 28) | (self.part << 25) | (self.row << 15) \
            | (self.chan << 10) | (self.first << 5) | self.last

    @property
    def log1(self):
        return (1 << 31) | (self.tap_set << 4) | self.pw_set

    @property
    def recompute(self):
        return (1 << 31) | (self.part << 16) | self.row


class FrameContext:
    pass


class ConvUnit:
    def __init__(self, columns=16):
        self.columns = columns
        self.store = WeightStore(columns)
        self.fault = Fault()
        self.replays = 0
        self.uncorrected = 0
        self.error_log = []
        self.recompute_queue = []
        self.tile_entries = []
        self.feat_tlast_err = False
        self.wgt_err = False
        self.log_ovf = False
        self.rq_ovf = False
        self.results = []
        self.check_failures = []
        self.frame_count = 0
        self.d_values = []
        self.y_values = []

    # registers

    def write_fault(self, word):
        self.fault = Fault.decode(word)

    def pop(self, word):
        if word & 1 and self.error_log:
            self.error_log.pop(0)
        if word & 2 and self.recompute_queue:
            self.recompute_queue.pop(0)

    def status_sticky(self):
        return int(self.feat_tlast_err) | (int(self.wgt_err) << 1) | (int(self.log_ovf) << 2) \
            | (int(self.rq_ovf) << 3)

    # weight stream

    def load_weights(self, beats):
        index = 0
        while index < len(beats):
            tlast, header = beats[index]
            index += 1
            kind = (header >> 60) & 0xF
            weight_set = (header >> 56) & 3
            channels = (header & 0x1F) + 1
            if kind not in (KIND_TAPS, KIND_POINTWISE):
                self.wgt_err = True
                continue
            payload = beats[index:index + 2 * channels]
            if len(payload) != 2 * channels:
                raise ValueError("weight stream ends inside a packet")
            index += 2 * channels
            if tlast or any(last != int(n == len(payload) - 1) for n, (last, _) in enumerate(payload)):
                self.wgt_err = True
            if kind == KIND_TAPS:
                self._load_taps(weight_set & 1, [data for _, data in payload])
            else:
                self._load_pointwise(weight_set, [data for _, data in payload])

    def _load_taps(self, tap_set, payload):
        fault = self.fault
        for channel in range(len(payload) // 2):
            taps = np.concatenate([unpack_bytes(payload[2 * channel]),
                                   unpack_bytes(payload[2 * channel + 1], 1)])
            words = tap_words(taps)
            for part in range(PARTS):
                row_words = list(words)
                if fault.aims_at(SITE_TAP_WORD, part) and fault.chan == channel and fault.fire():
                    row_words[0] ^= 1 << (fault.bit % 28)
                self.store.tap_memory[part, tap_set, channel] = row_words
            self.store.tap_loaded[tap_set, channel] = True

    def _load_pointwise(self, pw_set, payload):
        fault = self.fault
        columns = self.columns
        for channel in range(len(payload) // 2):
            values = np.concatenate([unpack_bytes(payload[2 * channel]),
                                     unpack_bytes(payload[2 * channel + 1])])[:columns]
            self.store.weight_sums[pw_set, channel] = wrap(int(values.sum()), 12)
            for part in range(PARTS):
                written = values.copy()
                if fault.aims_at(SITE_WEIGHT, part) and fault.chan == channel and fault.fire():
                    output = fault.col % columns
                    written[output] = flip(int(written[output]), fault.bit % 8, 8)
                self.store.weight_memory[part, pw_set, :, channel] = written
            self.store.weight_loaded[pw_set, channel] = True

    # feature stream

    def run_features(self, beats, frames):
        """frames: (LAYER, HEIGHT) register values latched at each frame start."""
        index = 0
        for layer_word, height_word in frames:
            layer = Layer.decode(layer_word)
            rows = frame_rows(height_word)
            count = WIDTH * layer.groups * rows
            image, tlast_ok = decode_frame(beats[index:index + count], layer.groups, rows)
            if not tlast_ok:
                self.feat_tlast_err = True
            index += count
            self.run_frame(layer, image)
        if index != len(beats):
            raise ValueError("feature beats left after the last frame")

    def _prepare(self, layer, image):
        rows = image.shape[0]
        cin = layer.cin
        padded = np.zeros((rows + 2, WIDTH + 2, cin), np.int64)
        padded[1:rows + 1, 1:WIDTH + 1] = image
        contexts = []
        for part in range(PARTS):
            context = FrameContext()
            taps, stored = self.store.taps(part, layer.tap_set, cin)
            kernel = taps.reshape(cin, 3, 3)

            # window[r, j, c, a, b]
            window = np.zeros((rows, STRIPE, cin, 3, 3), np.int64)
            for a in range(3):
                for b in range(3):
                    start = STRIPE * part + b
                    window[:, :, :, a, b] = padded[a:a + rows, start:start + STRIPE, :]
            context.D = np.einsum("rjcab,cab->rjc", window, kernel)
            context.residue = residue_reference(kernel[None, None], window)

            # segment term without D
            centre = window[:, :, :, :, 1]
            rest = -np.einsum("rjca,ca->rjc", centre, kernel.sum(axis=2))
            first = window[:, 0]
            rest[:, 0] -= (kernel[None, :, :, 0] * first[:, :, :, 0]
                           - kernel[None, :, :, 2] * first[:, :, :, 1]).sum(axis=2)
            last = window[:, STRIPE - 1]
            rest[:, STRIPE - 1] -= (kernel[None, :, :, 2] * last[:, :, :, 2]
                                    - kernel[None, :, :, 0] * last[:, :, :, 1]).sum(axis=2)
            context.segment_rest = rest

            context.tap_bad = ((taps.sum(axis=1) - stored) & 0xFFF) != 0
            context.weights, context.weight_sums = self.store.weights(part, layer.pw_set, cin)
            contexts.append(context)
        return contexts

    def _pixel(self, layer, context, part, row, column):
        fault = self.fault
        cin = layer.cin
        pixel = Pixel()

        depthwise = context.D[row, column].copy()
        if fault.aims_at(SITE_DEPTHWISE, part) and fault.col == column and fault.chan < cin \
                and fault.fire():
            depthwise[fault.chan] = flip(int(depthwise[fault.chan]), fault.bit, 20)
        pixel.D = depthwise
        pixel.residue_error = residue_fails(depthwise, context.residue[row, column])
        pixel.d = requantize(depthwise, layer.dw_shift)
        pixel.E = depthwise + context.segment_rest[row, column]

        accumulators = wrap(context.weights @ pixel.d, 24)
        if fault.aims_at(SITE_ACCUMULATOR, part) and fault.col == column and fault.fire():
            output = fault.chan % self.columns
            accumulators[output] = flip(int(accumulators[output]), fault.bit, 24)
        pixel.A = accumulators
        pixel.row_error = row_fails(context.weight_sums, pixel.d, accumulators)
        pixel.y = requantize(accumulators, layer.pw_shift_used)
        return pixel

    def _group(self, layer, contexts, row, column):
        pixels = [self._pixel(layer, contexts[k], k, row, column) for k in range(PARTS)]
        self._note_pixel_checks(pixels, row, column)
        return pixels

    def _note_pixel_checks(self, pixels, row, column):
        for part, pixel in enumerate(pixels):
            if pixel.residue_error:
                self.check_failures.append(("residue", self.frame_count, row, column, part))
            if pixel.row_error:
                self.check_failures.append(("row", self.frame_count, row, column, part))

    def _commit(self, layer, context, tile, pixel, part, column, bad):
        fault = self.fault
        cin = layer.cin

        tile.column_vector = wrap(tile.column_vector + pixel.d, 13)
        if fault.aims_at(SITE_COLUMN_SUM, part) and fault.col == column and fault.chan < cin \
                and fault.fire():
            tile.column_vector[fault.chan] = flip(int(tile.column_vector[fault.chan]), fault.bit, 13)

        tile.segment = (tile.segment + pixel.E) & MASK33
        if fault.aims_at(SITE_SEGMENT, part) and fault.col == column and fault.chan < cin \
                and fault.fire():
            tile.segment[fault.chan] ^= 1 << fault.bit
            tile.segment[fault.chan] &= MASK33

        tile.column_sums = (tile.column_sums + pixel.A) & MASK24
        tile.tap_bad |= context.tap_bad
        if bad:
            tile.uncorrected.append(column)

    def _close(self, layer, context, tile, part, row):
        tap_channels = np.flatnonzero(tile.tap_bad)
        segment_channels = np.flatnonzero(tile.segment)
        column_channels = np.flatnonzero(column_fails(tile.column_sums, context.weights,
                                                      tile.column_vector))
        failures = []
        if tap_channels.size:
            failures.append("tap")
        if segment_channels.size:
            failures.append("segment")
        if column_channels.size:
            failures.append("column")
        for name in failures:
            self.check_failures.append((name, self.frame_count, row, STRIPE - 1, part))

        full = (0, STRIPE - 1)
        span = (tile.uncorrected[0], tile.uncorrected[-1]) if tile.uncorrected else full
        if tap_channels.size:
            kind, chan, columns = ENTRY_TAP, int(tap_channels[0]), full
        elif segment_channels.size:
            kind, chan, columns = ENTRY_DEPTHWISE, int(segment_channels[0]), full
        elif tile.uncorrected and column_channels.size:
            kind, chan, columns = ENTRY_ELEMENT, int(column_channels[0]), span
        elif column_channels.size:
            kind, chan, columns = ENTRY_COLUMN, int(column_channels[0]), full
        elif tile.uncorrected:
            kind, chan, columns = ENTRY_PIXEL, 0, span
        else:
            return None
        return TileEntry(kind, part, row, chan, columns[0], columns[1], layer.tap_set,
                         layer.pw_set, self.frame_count)

    def _record(self, entry):
        self.tile_entries.append(entry)
        if len(self.error_log) < QUEUE_DEPTH:
            self.error_log.append(entry)
        else:
            self.log_ovf = True
        if len(self.recompute_queue) < QUEUE_DEPTH:
            self.recompute_queue.append(entry)
        else:
            self.rq_ovf = True

    def run_frame(self, layer, image):
        image = np.asarray(image, np.int64)
        rows = image.shape[0]
        contexts = self._prepare(layer, image)
        for row in range(rows):
            tiles = [Tile(layer.cin, self.columns) for _ in range(PARTS)]
            for column in range(STRIPE):
                pixels = self._group(layer, contexts, row, column)
                failed = [p.residue_error or p.row_error for p in pixels]
                delivered_bad = False
                if any(failed):
                    self.replays = min(self.replays + 1, 0xFFFF)
                    pixels = self._group(layer, contexts, row, column)
                    failed = [p.residue_error or p.row_error for p in pixels]
                    if any(failed):
                        delivered_bad = True
                        self.uncorrected = min(self.uncorrected + 1, 0xFFFF)

                for part in range(PARTS):
                    self._commit(layer, contexts[part], tiles[part], pixels[part], part, column,
                                 delivered_bad and failed[part])
                    self.d_values.append(pixels[part].d)
                    self.y_values.append(pixels[part].y)

                for output in range(self.columns):
                    data = result_beat([pixels[k].y[output] for k in range(PARTS)])
                    last = int(row == rows - 1 and column == STRIPE - 1
                               and output == self.columns - 1)
                    self.results.append((int(delivered_bad), last, data))

            for part in range(PARTS):
                entry = self._close(layer, contexts[part], tiles[part], part, row)
                if entry is not None:
                    self._record(entry)
        self.frame_count += 1


def package_columns(path=None):
    """C as rtl/conv_pkg.sv sets it, so that the model and the RTL cannot drift apart."""
    import os
    path = path or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "conv_pkg.sv")
    with open(path) as text:
        match = re.search(r"localparam\s+int\s+C\s*=\s*(\d+)\s*;", text.read())
    if not match:
        raise ValueError(f"no C in {path}")
    return int(match.group(1))
