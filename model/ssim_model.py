# ============================================================
# ssim_model.py
# Bit-exact reference model of one burst
# ============================================================

import math
from dataclasses import dataclass, fields


# ------------------------------------------------------------
# Constants
# ------------------------------------------------------------

TILES = 16
CELLS = 1024
BEAMS = 32
BINS = 64
CHANNELS = 2
PARTITIONS = 4
READ_CYCLES = 512

REGISTER_ADDRESS = {
    "delay_base":    0x10,
    "delay_col":     0x11,
    "delay_col2":    0x12,
    "delay_row2":    0x13,
    "delay_height":  0x14,
    "beam_base":     0x18,
    "beam_row":      0x19,
    "beam_col":      0x1A,
    "phase0_base":   0x20,
    "phase0_col":    0x21,
    "phase0_height": 0x22,
    "phase1_base":   0x28,
    "phase1_col":    0x29,
    "phase1_height": 0x2A,
}
CONFIG_ADDRESS = 0x03

UNSIGNED_WIDTH = {
    "delay_base":  32,
    "beam_base":   32,
    "phase0_base": 16,
    "phase1_base": 16,
    "group":       3,
    "scale":       4,
}


# ------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def bitreverse6(value):
    return int(format(value & 63, "06b")[::-1], 2)


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

SINE_QUARTER = [round_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]
TWIDDLE_REAL = [round_away(32767 * math.cos(2 * math.pi * m / 64)) for m in range(32)]
TWIDDLE_IMAG = [round_away(32767 * math.sin(2 * math.pi * m / 64)) for m in range(32)]


def sine(p):
    p &= 1023
    i = p & 255
    quadrant = p >> 8
    if quadrant == 0:
        return SINE_QUARTER[i]
    if quadrant == 1:
        return SINE_QUARTER[255 - i]
    if quadrant == 2:
        return -SINE_QUARTER[i]
    return -SINE_QUARTER[255 - i]


def cosine(p):
    return sine((p + 256) & 1023)


# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

@dataclass
class Settings:
    delay_base:    int = 0
    delay_col:     int = 0
    delay_col2:    int = 0
    delay_row2:    int = 0
    delay_height:  int = 0
    beam_base:     int = 0
    beam_row:      int = 0
    beam_col:      int = 0
    phase0_base:   int = 0
    phase0_col:    int = 0
    phase0_height: int = 0
    phase1_base:   int = 0
    phase1_col:    int = 0
    phase1_height: int = 0
    group:         int = 0
    scale:         int = 0

    def __post_init__(self):
        for field in fields(self):
            value = getattr(self, field.name)
            width = UNSIGNED_WIDTH.get(field.name)
            if width is None:
                low, high = -32768, 32767
            else:
                low, high = 0, (1 << width) - 1
            if not low <= value <= high:
                raise ValueError(f"{field.name} = {value} is outside {low} .. {high}")

    def registers(self):
        writes = [(CONFIG_ADDRESS, self.group | self.scale << 4)]
        for name, address in REGISTER_ADDRESS.items():
            mask = 0xFFFFFFFF if UNSIGNED_WIDTH.get(name) == 32 else 0xFFFF
            writes.append((address, getattr(self, name) & mask))
        return writes


# ------------------------------------------------------------
# Geometry and rotation
# ------------------------------------------------------------

def cell_geometry(settings, tile, n, record):
    height = signed16(record)
    amplitude = (record >> 16) & 0xFFFF
    u = 32 * (tile >> 2) + (n >> 5) - 64
    v = 32 * (tile & 3) + (n & 31) - 64

    s = settings
    delay = (s.delay_base + s.delay_col * v + s.delay_col2 * v * v + s.delay_row2 * u * u
             + s.delay_height * height) & 0xFFFFFFFF
    beamsum = (s.beam_base + s.beam_row * u + s.beam_col * v) & 0xFFFFFFFF
    phase0 = (s.phase0_base + s.phase0_col * v + s.phase0_height * height) & 0xFFFF
    phase1 = (s.phase1_base + s.phase1_col * v + s.phase1_height * height) & 0xFFFF

    accumulated = (delay >> 16) == 0 and (beamsum >> 15) == 0
    beam = (beamsum >> 10) & 31
    bin_ = (delay >> 10) & 63
    return accumulated, beam, bin_, phase0 >> 6, phase1 >> 6, amplitude >> s.scale


def rotate(a, index):
    return (a * cosine(index)) >> 16, (a * sine(index)) >> 16


# ------------------------------------------------------------
# Accumulation
# ------------------------------------------------------------

def accumulate(settings, records):
    words = [[[(0, 0)] * BINS for _ in range(BEAMS)] for _ in range(CHANNELS)]
    for t in range(TILES):
        for n in range(CELLS):
            accumulated, beam, bin_, index0, index1, a = cell_geometry(settings, t, n, records[t * CELLS + n])
            if not accumulated:
                continue
            for channel, index in enumerate((index0, index1)):
                re, im = rotate(a, index)
                old_re, old_im = words[channel][beam][bin_]
                words[channel][beam][bin_] = (signed16(old_re + re), signed16(old_im + im))
    return words


# ------------------------------------------------------------
# Inverse transform
# ------------------------------------------------------------

def transform(words):
    x, limited_real, limited_imag = transform_limits(words)
    return x, limited_real or limited_imag


def transform_limits(words):
    """The transform, with whether any real and any imaginary output was limited."""
    x = list(words)
    limited_real = False
    limited_imag = False
    for s in range(6):
        h = 32 >> s
        for g in range(1 << s):
            for k in range(h):
                i0 = 2 * h * g + k
                i1 = i0 + h
                m = k << s
                (re0, im0), (re1, im1) = x[i0], x[i1]
                d_re = (re0 - re1) >> 1
                d_im = (im0 - im1) >> 1
                pr = (d_re * TWIDDLE_REAL[m] - d_im * TWIDDLE_IMAG[m]) >> 15
                pi = (d_re * TWIDDLE_IMAG[m] + d_im * TWIDDLE_REAL[m]) >> 15
                out_re = saturate16(pr)
                out_im = saturate16(pi)
                limited_real |= out_re != pr
                limited_imag |= out_im != pi
                x[i0] = ((re0 + re1) >> 1, (im0 + im1) >> 1)
                x[i1] = (out_re, out_im)
    return x, limited_real, limited_imag


# ------------------------------------------------------------
# Lane read order and contention
# ------------------------------------------------------------

def lane_cells(group, j):
    rows = 1 << min(group, 4)
    n0 = (j // (32 * rows)) * 64 * rows + j % (32 * rows)
    return n0, (n0 + 32 * rows) ^ 1


def count_contention(settings, records):
    count = 0
    for t in range(TILES):
        for j in range(READ_CYCLES):
            lanes = []
            for n in lane_cells(settings.group, j):
                accumulated, beam, *_ = cell_geometry(settings, t, n, records[t * CELLS + n])
                lanes.append((accumulated, beam % PARTITIONS))
            if lanes[0][0] and lanes[1][0] and lanes[0][1] == lanes[1][1]:
                count += 1
    return count


# ------------------------------------------------------------
# Burst
# ------------------------------------------------------------

@dataclass
class Burst:
    echo:        list
    saturated:   bool
    contention:  int
    accumulated: int


def pack(sample0, sample1):
    re0, im0 = sample0
    re1, im1 = sample1
    return (re0 & 0xFFFF) | (im0 & 0xFFFF) << 16 | (re1 & 0xFFFF) << 32 | (im1 & 0xFFFF) << 48


def burst(settings, records):
    if len(records) != TILES * CELLS:
        raise ValueError(f"a burst has {TILES * CELLS} records, not {len(records)}")

    words = accumulate(settings, records)
    accumulated = sum(cell_geometry(settings, index // CELLS, index % CELLS, record)[0]
                      for index, record in enumerate(records))

    echo = []
    saturated = False
    for beam in range(BEAMS):
        outputs = []
        for channel in range(CHANNELS):
            output, channel_saturated = transform(words[channel][beam])
            outputs.append(output)
            saturated |= channel_saturated
        for n in range(BINS):
            echo.append(pack(outputs[0][bitreverse6(n)], outputs[1][bitreverse6(n)]))

    return Burst(echo, saturated, count_contention(settings, records), accumulated)


def beats(records):
    return [(records[2 * k] & 0xFFFFFFFF) | (records[2 * k + 1] & 0xFFFFFFFF) << 32
            for k in range(len(records) // 2)]
