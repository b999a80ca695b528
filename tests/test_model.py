# ============================================================
# test_model.py
# Unit tests of the burst reference model
# ============================================================

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ssim_model as model  # noqa: E402


# Six floors and the 32767/32768 gain of every twiddle lose up to about one
# LSB per stage against the exact transform, so a component may differ from
# numpy.fft.ifft by this much.
TOLERANCE = 8


# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------

def natural_order(words):
    output, saturated = model.transform(words)
    return [output[model.bitreverse6(n)] for n in range(64)], saturated


def assert_matches_ifft(words):
    import numpy

    samples, saturated = natural_order(words)
    reference = numpy.fft.ifft(numpy.array([complex(re, im) for re, im in words]))
    assert not saturated
    for (re, im), expected in zip(samples, reference):
        assert abs(re - expected.real) <= TOLERANCE
        assert abs(im - expected.imag) <= TOLERANCE


def polar_word(magnitude, angle):
    return int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))


def uniform_records(amplitude, height=0):
    return [(amplitude & 0xFFFF) << 16 | (height & 0xFFFF)] * (model.TILES * model.CELLS)


def decode(word):
    fields = [model.signed16(word >> shift) for shift in (0, 16, 32, 48)]
    return (fields[0], fields[1]), (fields[2], fields[3])


# ------------------------------------------------------------
# Sine table
# ------------------------------------------------------------

def test_quarter_wave_against_math_sin():
    assert len(model.SINE_QUARTER) == 256
    assert model.SINE_QUARTER[0] == 101
    assert model.SINE_QUARTER[255] == 32767
    for i in (0, 1, 63, 100, 128, 200, 254, 255):
        exact = 32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)
        assert abs(model.SINE_QUARTER[i] - exact) <= 0.5


def test_sine_symmetry():
    for p in range(1024):
        exact = 32767 * math.sin(2 * math.pi * (p + 0.5) / 1024)
        assert abs(model.sine(p) - exact) <= 0.5
        assert model.sine(p) == -model.sine(p + 512)
        assert model.sine(p) == model.sine(511 - p)
        assert model.cosine(p) == model.sine(p + 256)
    for i in range(256):
        assert model.sine(256 + i) == model.SINE_QUARTER[255 - i]
        assert model.sine(768 + i) == -model.SINE_QUARTER[255 - i]


# ------------------------------------------------------------
# Transform
# ------------------------------------------------------------

def test_transform_impulse_against_ifft():
    for position in (0, 1, 5, 32, 33, 63):
        for value in ((20000, -12000), (-32768, 32767), (1, 0)):
            words = [(0, 0)] * 64
            words[position] = value
            assert_matches_ifft(words)


def test_transform_tone_against_ifft():
    for frequency in (0, 3, 17, 40, 63):
        words = [polar_word(31000, 2 * math.pi * frequency * k / 64) for k in range(64)]
        assert_matches_ifft(words)


def test_transform_random_words_against_ifft():
    generator = random.Random(7)
    for _ in range(50):
        words = [polar_word(generator.uniform(0, 31999), generator.uniform(0, 2 * math.pi)) for _ in range(64)]
        assert_matches_ifft(words)


def test_transform_floors_toward_minus_infinity():
    # Word 0 takes the sum branch six times and word 63 the difference branch
    # with twiddle 32767 + j0, so each value below follows by hand.
    expected = {
        (1024, -1024): ((16, -16), (14, -16)),
        (-1000, 1000): ((-16, 15), (-16, 13)),
    }
    for value, (first, last) in expected.items():
        output, saturated = model.transform([value] + [(0, 0)] * 63)
        assert output[0] == first
        assert output[63] == last
        assert not saturated


def test_no_saturation_below_32000():
    generator = random.Random(11)
    cases = []
    for _ in range(400):
        cases.append([polar_word(generator.uniform(0, 31999.9), generator.uniform(0, 2 * math.pi))
                      for _ in range(64)])

    # Full-magnitude words at the worst angles
    for angle in (math.pi / 4, -3 * math.pi / 4, 0.3):
        cases.append([polar_word(31999.9, angle)] * 64)
        cases.append([polar_word(31999.9, angle + math.pi * (k & 1)) for k in range(64)])
        cases.append([polar_word(31999.9, angle + 2 * math.pi * 8 * k / 64) for k in range(64)])

    for words in cases:
        assert all(re * re + im * im < 32000 ** 2 for re, im in words)
        _, saturated = model.transform(words)
        assert not saturated


def test_design_review_case_saturates():
    # Stage 0 limits word 40 to j32767 (32767 for the conjugate) and clears
    # word 8, so the odd samples carry a tone of magnitude 32767 / 32 and the
    # even samples nothing.
    for value in ((32000, 32000), (32000, -32000)):
        words = [(0, 0)] * 64
        words[8] = value
        words[40] = (-value[0], -value[1])
        output, saturated = model.transform(words)
        assert saturated
        assert output[:32] == [(0, 0)] * 32
        assert all(abs(math.hypot(re, im) - 32767 / 32) <= TOLERANCE for re, im in output[32:])


def test_limits_name_the_component():
    # The 45-degree twiddle of word pair 8 and 40 turns 32000 - j32000 onto
    # the real axis and 32000 + j32000 onto the imaginary axis
    for value, limits in (((32000, -32000), (True, False)), ((-32000, 32000), (True, False)),
                          ((32000, 32000), (False, True)), ((-32000, -32000), (False, True))):
        words = [(0, 0)] * 64
        words[8] = value
        words[40] = (-value[0], -value[1])
        _, limited_real, limited_imag = model.transform_limits(words)
        assert (limited_real, limited_imag) == limits


# ------------------------------------------------------------
# Geometry and accumulation
# ------------------------------------------------------------

def test_cell_geometry_worked_example():
    settings = model.Settings(delay_base=40000, delay_col=-300, delay_col2=7, delay_row2=2, delay_height=10,
                              beam_base=16000, beam_row=-256, beam_col=3,
                              phase0_base=0xFFF0, phase0_col=1000, phase0_height=-3,
                              phase1_base=100, phase1_col=-2000, phase1_height=7,
                              scale=2)

    # Tile 6, cell 101: row 35, column 69, u = -29, v = 5, H = -200, A = 4660
    record = 0x1234 << 16 | (-200 & 0xFFFF)
    assert model.cell_geometry(settings, 6, 101, record) == (True, 22, 37, 87, 847, 1165)

    settings.delay_height = 300
    assert model.cell_geometry(settings, 6, 101, record)[0] is False


def test_out_of_range_cells_not_accumulated():
    records = uniform_records(4000)
    cases = (
        (model.Settings(delay_base=64 << 10), 0),
        (model.Settings(delay_base=(-1 << 10) & 0xFFFFFFFF), 0),
        (model.Settings(beam_base=32 << 10), 0),
        (model.Settings(delay_base=63 << 10, beam_base=31 << 10), 16384),
        (model.Settings(delay_col=1024), 8192),
    )
    for settings, expected in cases:
        result = model.burst(settings, records)
        assert result.accumulated == expected
        words = model.accumulate(settings, records)
        nonzero = sum(word != (0, 0) for channel in words for beam in channel for word in beam)
        if expected == 0:
            assert nonzero == 0
            assert all(word == 0 for word in result.echo)
        else:
            assert nonzero > 0

    # Columns 64 to 127 fill bins 0 to 63 of beam 0, 128 rows each
    words = model.accumulate(model.Settings(delay_col=1024), uniform_records(256))
    assert all(words[channel][0][bin_] == (16256, 0) for channel in range(2) for bin_ in range(64))


def test_accumulation_wraps():
    # Index 0 rotates A = 65535 to (32766, 100) and index 512 to (-32767, -101)
    settings = model.Settings(delay_base=5 << 10, beam_base=7 << 10, phase1_base=512 << 6)
    records = uniform_records(0)
    records[3] = 0xFFFF << 16
    records[9000] = 0xFFFF << 16
    words = model.accumulate(settings, records)
    assert words[0][7][5] == (-4, 200)
    assert words[1][7][5] == (2, -202)
    assert model.burst(settings, records).accumulated == 16384


# ------------------------------------------------------------
# Lanes and contention
# ------------------------------------------------------------

def test_lane_order_covers_tile():
    for group in range(8):
        rows = 1 << min(group, 4)
        cells = []
        for j in range(model.READ_CYCLES):
            lane0, lane1 = model.lane_cells(group, j)
            assert (lane0 >> 5) // rows % 2 == 0
            assert (lane1 >> 5) // rows % 2 == 1
            cells += [lane0, lane1]
        assert sorted(cells) == list(range(1024))


def test_contention_crafted():
    records = uniform_records(3000)

    # One beam per row, rows 0 to 31 in range: lane 1 is G beams ahead
    expected = {0: 0, 1: 0, 2: 2048, 3: 2048, 4: 2048, 5: 2048, 6: 2048, 7: 2048}
    for group, count in expected.items():
        settings = model.Settings(beam_base=64 << 10, beam_row=1024, group=group)
        assert model.burst(settings, records).contention == count

    # One beam per column, columns 0 to 31 in range: lane 1 reads the neighbouring column
    for group in range(8):
        settings = model.Settings(beam_base=64 << 10, beam_col=1024, group=group)
        result = model.burst(settings, records)
        assert result.accumulated == 4096
        assert result.contention == 0

    # Two rows per beam, rows 0 to 63 in range: lane 1 is G/2 beams ahead
    echoes = []
    expected = {0: 4096, 1: 0, 2: 0, 3: 4096, 4: 4096}
    for group, count in expected.items():
        settings = model.Settings(beam_base=32 << 10, beam_row=512, phase0_col=512, group=group)
        result = model.burst(settings, records)
        assert result.contention == count
        echoes.append(result.echo)
    assert all(echo == echoes[0] for echo in echoes)


# ------------------------------------------------------------
# Burst output and register image
# ------------------------------------------------------------

def test_echo_order_and_layout():
    import numpy

    settings = model.Settings(delay_base=5 << 10, beam_base=3 << 10, phase1_base=512 << 6)
    records = uniform_records(0)
    records[1234] = 0xFFFF << 16
    result = model.burst(settings, records)
    assert len(result.echo) == 2048
    assert not result.saturated

    for beam in range(32):
        if beam != 3:
            assert all(word == 0 for word in result.echo[64 * beam:64 * beam + 64])

    for channel, value in enumerate((complex(32766, 100), complex(-32767, -101))):
        spectrum = numpy.zeros(64, complex)
        spectrum[5] = value
        reference = numpy.fft.ifft(spectrum)
        for n in range(64):
            re, im = decode(result.echo[64 * 3 + n])[channel]
            assert abs(re - reference[n].real) <= TOLERANCE
            assert abs(im - reference[n].imag) <= TOLERANCE


def test_registers():
    settings = model.Settings(delay_base=0x89ABCDEF, delay_col=-1, beam_base=0x7FFF, beam_col=-32768,
                              phase0_base=0xFFFF, phase1_height=32767, group=5, scale=9)
    writes = dict(settings.registers())
    assert len(writes) == 15
    assert writes[0x03] == 0x95
    assert writes[0x10] == 0x89ABCDEF
    assert writes[0x11] == 0xFFFF
    assert writes[0x18] == 0x7FFF
    assert writes[0x1A] == 0x8000
    assert writes[0x20] == 0xFFFF
    assert writes[0x2A] == 0x7FFF
    assert writes[0x12] == 0

    with pytest.raises(ValueError):
        model.Settings(delay_col=32768)
    with pytest.raises(ValueError):
        model.Settings(scale=16)


def test_beats():
    records = list(range(0x1000, 0x1000 + 16384))
    beats = model.beats(records)
    assert len(beats) == 8192
    assert beats[0] == 0x1001 << 32 | 0x1000
    assert beats[8191] == (0x1000 + 16383) << 32 | (0x1000 + 16382)
