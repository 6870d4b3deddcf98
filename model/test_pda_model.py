# PDA reference model tests

import os
import random

import pytest

import gen_cases
import pda_model as model

ONE = 1 << 16
HALF = 1 << 15


# Rounding

@pytest.mark.parametrize("halves, expected", [
    (1, 0), (3, 2), (5, 2), (7, 4),
    (-1, 0), (-3, -2), (-5, -2), (-7, -4),
])
def test_round_ties_to_even(halves, expected):
    assert model.round_half_even(halves * HALF) == expected


@pytest.mark.parametrize("value, expected", [
    (5 * HALF + 1, 3), (5 * HALF - 1, 2),
    (-5 * HALF - 1, -3), (-5 * HALF + 1, -2),
    (1, 0), (-1, 0), (HALF - 1, 0), (-HALF + 1, 0),
    (ONE, 1), (-ONE, -1), (0, 0),
])
def test_round_near_ties(value, expected):
    assert model.round_half_even(value) == expected


def test_round_matches_adder_form():
    rng = random.Random(5)
    values = [rng.randint(-(1 << 43), (1 << 43) - 1) for _ in range(20000)]
    values += [q * ONE + r for q in range(-4, 5) for r in (0, 1, HALF - 1, HALF, HALF + 1, ONE - 1)]
    for value in values:
        assert model.round_half_even(value) == (value + HALF - 1 + ((value >> 16) & 1)) >> 16


# Demodulation

def test_coefficient_fields():
    assert model.coefficient(0x1FFFF) == 131071
    assert model.coefficient(0x20000) == -131072
    assert model.coefficient(0x3FFFF) == -1
    assert model.coefficient(0xFFFE0000) == -131072
    assert model.coefficient(0x10000) == ONE


def test_demod_unit_and_ties():
    identity = [[ONE if s == k else 0 for k in range(4)] for s in range(4)]
    assert model.demod_bin(identity, [3, 0, 1048320, 16773120]) == [3, 0, 1048320, 16773120]

    matrix = [[HALF, 0, 0, 0], [-HALF, 0, 0, 0], [0, HALF, 0, 0], [0, -HALF, 0, 0]]
    assert model.demod_bin(matrix, [5, 7, 0, 0]) == [2, -2, 4, -4]


def test_demod_extremes():
    # 4 x 16,773,120 x (2 - 2^-16) is 134,184,960 less 1023.75
    largest = [[(1 << 17) - 1] * 4] * 4
    assert model.demod_bin(largest, [model.BANK_SUM_MAX] * 4) == [134183936] * 4

    smallest = [[-(1 << 17)] * 4] * 4
    assert model.demod_bin(smallest, [model.BANK_SUM_MAX] * 4) == [-134184960] * 4
    assert -(1 << 27) <= -134184960 and 134183936 < (1 << 27)

    # 4 x 1,048,320 x 2^-16 is 63.98, so the value is 8,386,560 less 64
    assert model.demod_bin(largest, [256 * 4095] * 4) == [8386496] * 4


def test_demod_rejects_bad_operands():
    with pytest.raises(ValueError):
        model.demod_bin([[1 << 17, 0, 0, 0]] * 4, [0] * 4)
    with pytest.raises(ValueError):
        model.demod_bin([[0] * 4] * 4, [1 << 24, 0, 0, 0])
    with pytest.raises(ValueError):
        model.demod_bin([[0] * 4] * 4, [-1, 0, 0, 0])


def test_stokes_stream_order():
    banks = [[4 * index + k + 1 for index in range(model.BIN_COUNT)] for k in range(4)]
    matrix = [[ONE if s == k else 0 for k in range(4)] for s in range(4)]
    matrix[3][3] = -ONE
    words = model.stokes_stream(banks, matrix)

    assert len(words) == 16384
    assert words[:8] == [(1, False), (2, False), (3, False), (0xFFFFFFFC, False),
                         (5, False), (6, False), (7, False), (0xFFFFFFF8, False)]
    assert words[-1] == (model.to_word(-16384), True)
    assert [index for index, (_, last) in enumerate(words) if last] == [16383]


# Binning

def test_bin_sums_constant_frame():
    assert model.bin_sums([4095] * (1024 * 1024)) == [1048320] * 4096


def test_bin_sums_position():
    frame = [(row % 16) * 16 + column % 16 for row in range(1024) for column in range(1024)]
    assert model.bin_sums(frame) == [32640] * 4096

    frame = [0] * (1024 * 1024)
    frame[37 * 1024 + 1000] = 4000
    sums = model.bin_sums(frame)
    assert sums[2 * 64 + 62] == 4000
    assert sum(sums) == 4000


def test_bank_sums_limit():
    assert model.bank_sums([[1048320] * 4] * 16) == [model.BANK_SUM_MAX] * 4
    assert model.BANK_SUM_MAX == 16773120
    with pytest.raises(ValueError):
        model.bank_sums([[0] * 4] * 17)


# Accumulation states

def frame_sums(value):
    return [value] * model.BIN_COUNT


def test_accumulation_normal_map():
    accumulation = model.Accumulation()
    accumulation.apply(2)
    assert accumulation.frame(0, frame_sums(9)) is None
    assert accumulation.state == model.ALIGN and accumulation.discards == 1

    accumulation.idle_gap()
    assert accumulation.state == model.ACCUM
    banks = None
    for repeat in range(2):
        for state in range(4):
            banks = accumulation.frame(state, frame_sums(10 * state + repeat + 1))
            if repeat == 0:
                assert banks is None
    assert accumulation.state == model.DEMOD
    assert [bank[0] for bank in banks] == [3, 23, 43, 63]

    accumulation.demod_done()
    assert accumulation.state == model.ACCUM and accumulation.maps == 1

    # Check that the next accumulation writes without reading
    accumulation.apply(1)
    accumulation.start()
    for state in range(4):
        banks = accumulation.frame(state, frame_sums(100 + state))
    assert [bank[5] for bank in banks] == [100, 101, 102, 103]


def test_accumulation_full_state_and_gap():
    accumulation = model.Accumulation()
    accumulation.start()
    accumulation.frame(1, frame_sums(1))
    accumulation.frame(1, frame_sums(1))
    assert accumulation.discards == 1
    assert accumulation.frames_word() == 0x100

    accumulation.idle_gap()
    assert accumulation.errors == model.GAP
    assert accumulation.frames_word() == 0

    accumulation.idle_gap()
    assert accumulation.errors == model.GAP and accumulation.state == model.ACCUM


def test_accumulation_errors_and_start():
    accumulation = model.Accumulation()
    accumulation.start()
    accumulation.frame(0, frame_sums(1))
    accumulation.early_sof()
    assert accumulation.state == model.ALIGN and accumulation.errors == model.EARLY_SOF
    accumulation.frame(1, frame_sums(1))
    assert accumulation.discards == 1

    accumulation.start(in_frame=True)
    accumulation.frame(2, frame_sums(1))
    assert accumulation.discards == 2 and accumulation.frames_word() == 0

    accumulation.stray()
    assert accumulation.errors == model.EARLY_SOF | model.STRAY

    # Finish a map, then start in DEMOD does nothing
    accumulation.idle_gap()
    for state in range(4):
        accumulation.frame(state, frame_sums(state))
    accumulation.start()
    assert accumulation.state == model.DEMOD
    with pytest.raises(ValueError):
        accumulation.frame(0, frame_sums(0))


def test_accumulation_takes_nframes_at_start():
    accumulation = model.Accumulation()
    accumulation.start()
    accumulation.apply(3)
    for state in range(4):
        banks = accumulation.frame(state, frame_sums(1))
    assert banks is not None and accumulation.frames_needed == 1

    accumulation.demod_done()
    assert accumulation.frames_needed == 3


# Tracker arithmetic

def test_shift_index():
    assert model.shift_index(-2, -2) == 0
    assert model.shift_index(0, 0) == 12
    assert model.shift_index(2, 2) == 24
    assert model.shift_index(1, -1) == 8


@pytest.mark.parametrize("minus, centre, plus, expected", [
    (10, 0, 10, 0),
    # n 10, d 60, 16 n / d = 2.67
    (30, 10, 20, 3),
    (20, 10, 30, -3),
    # n 2, d 64, 16 n / d = 0.5 exactly, away from zero
    (17, 0, 15, 1),
    (15, 0, 17, -1),
    # n 6, d 64, 1.5 exactly
    (19, 0, 13, 2),
    (5, 0, 0, 8),
    # n -30, d 64, 7.5 exactly
    (1, 0, 31, -8),
    # n -28, d 60, 7.47
    (1, 0, 29, -7),
    (1000001, 1000000, 1000001, 0),
])
def test_axis_offset_examples(minus, centre, plus, expected):
    assert model.axis_offset(minus, centre, plus) == expected


def test_axis_offset_misuse():
    with pytest.raises(ValueError):
        model.axis_offset(7, 7, 7)
    with pytest.raises(ValueError):
        model.axis_offset(5, 6, 9)


def test_result_word_layout():
    result = model.TrackResult(-32, 32, True, False, None)
    assert model.result_word(result) == 0x00052060
    assert model.result_word(result, sent=True) == 0x00072060
    result = model.TrackResult(-1, -8, False, True, None)
    assert model.result_word(result, valid=False) == 0x0008787F


# Tracker cases

def test_sad_orientation():
    reference = [0] * 784
    reference[26 * 28 + 1] = 1000
    values = model.sads(reference, [0] * 784)
    hits = [index for index, value in enumerate(values) if value]
    expected = [model.shift_index(dx, dy) for dy in (1, 2) for dx in (-2, -1)]
    assert hits == expected
    assert all(values[index] == 1000 for index in hits)


def test_flat_field():
    result = model.track([2048] * 784, [2048] * 784)
    assert (result.x, result.y) == (-32, -32)
    assert model.result_word(result) == 0x000D6060

    result = model.track([0] * 784, [4095] * 784)
    assert result.sads == [model.SAD_MAX] * 25
    assert model.result_word(result) == 0x000D6060


def test_maximum_difference():
    # Bright pixels in a window (dx, dy) of the L-shaped band, with 92 at (0, 0)
    reference, live = gen_cases.maximum_difference_pair()
    result = model.track(reference, live)
    assert result.sads[model.shift_index(2, 2)] == 2358720
    assert result.sads[model.shift_index(0, 0)] == 4095 * 484
    assert result.sads[model.shift_index(-1, 0)] == 4095 * 486
    assert result.sads[model.shift_index(1, 0)] == 4095 * 508

    # n -22, d 52, 16 n / d = -6.77
    assert (result.x, result.y) == (-7, -7)
    assert model.result_word(result) == 0x00017979


def test_ramp_ties():
    # SAD(dx, 0) = 576 |15 - 30 dx|, so (0, 0) and (+1, 0) are equal
    result = model.track(*gen_cases.ramp_tie_pair(False, 15))
    assert [result.sads[model.shift_index(dx, 0)] for dx in range(-2, 3)] == [
        576 * 75, 576 * 45, 576 * 15, 576 * 15, 576 * 45]
    assert result.sads[model.shift_index(0, -1)] == 770880
    assert result.sads[model.shift_index(0, 1)] == 765120
    assert (result.x, result.y) == (8, 0)
    assert model.result_word(result) == 0x00010008

    # The earlier of (0, -1) and (0, 0) wins, and its offset is +8
    result = model.track(*gen_cases.ramp_tie_pair(True, -15))
    assert (result.x, result.y) == (0, -8)
    assert model.result_word(result) == 0x00017800


def test_pair_bit_zero():
    # (+1, +1) sums to 1 and (+2, +1) to 0, so only bit 0 parts the two shifts of one pair
    result = model.track(*gen_cases.pair_bit_zero_pair())
    assert [result.sads[model.shift_index(dx, 1)] for dx in range(-2, 3)] == [1, 1, 1, 1, 0]
    assert min(value for index, value in enumerate(result.sads) if index // 5 != 3) > 1
    assert (result.x, result.y, result.border_x, result.border_y) == (32, 16, True, False)
    assert model.result_word(result) == 0x00051020


def test_odd_remainder():
    # S(-1, 0) 14, S(0, 0) 0, S(+1, 0) 5: 16 x 9 / 38 is 3.79, and the first remainder of the divide is odd
    result = model.track(*gen_cases.odd_remainder_pair())
    assert [result.sads[model.shift_index(dx, 0)] for dx in range(-2, 3)] == [28, 14, 0, 5, 10]
    assert min(value for index, value in enumerate(result.sads) if index // 5 != 2) > 2 ** 16
    assert (result.x, result.y, result.border_x, result.border_y) == (4, 0, False, False)
    assert model.result_word(result) == 0x00010004


def test_integer_shift_sign():
    rng = random.Random(11)
    field = [[rng.randint(0, 4095) for _ in range(32)] for _ in range(32)]
    reference = [field[v + 2][u + 2] for v in range(28) for u in range(28)]
    live = [field[v + 2][u + 3] for v in range(28) for u in range(28)]
    result = model.track(reference, live)
    assert result.sads.index(0) == model.shift_index(1, 0)
    assert 8 <= result.x <= 24 and -8 <= result.y <= 8


@pytest.mark.parametrize("number, shift", list(enumerate(gen_cases.GRANULATION_SHIFTS)))
def test_granulation_estimate(number, shift):
    reference, live = gen_cases.granulation_pair(7100 + number, *shift)
    result = model.track(reference, live)
    assert abs(result.x / 16 - shift[0]) <= 0.2
    assert abs(result.y / 16 - shift[1]) <= 0.2


# Committed vectors

@pytest.mark.parametrize("name, build", [
    ("demod_cases.mem", gen_cases.demod_text),
    ("tracker_cases.mem", gen_cases.tracker_text),
])
def test_cases_are_current(name, build):
    path = os.path.join(gen_cases.CASES_DIR, name)
    assert os.path.isfile(path), "%s is missing, run model/gen_cases.py" % path
    with open(path) as handle:
        assert handle.read() == build(), "%s differs from model/gen_cases.py" % name


def read_words(name):
    with open(os.path.join(gen_cases.CASES_DIR, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    return [int(line, 16) for line in lines if not line.startswith("//")]


def test_demod_file_as_read():
    words = read_words("demod_cases.mem")
    count = words[0]
    assert len(words) == 1 + 24 * count and 35 <= count <= 45
    for case in range(count):
        block = words[1 + 24 * case:1 + 24 * (case + 1)]
        matrix = [[model.to_signed(word, 32) for word in block[4 * s:4 * s + 4]] for s in range(4)]
        for row, fields in zip(matrix, [block[4 * s:4 * s + 4] for s in range(4)]):
            for value, word in zip(row, fields):
                assert model.coefficient(word) == value
        sums = block[16:20]
        frames = 2 if case == 40 else 1
        assert all(0 <= value <= frames * 1048320 for value in sums)
        assert [model.to_word(value) for value in model.demod_bin(matrix, sums)] == block[20:24]


# The testbench's workload takes case 40 for its map at N = 2
def test_dense_case():
    name, matrix, sums = gen_cases.demod_cases()[40]
    assert name == "dense coefficients of both signs at N = 2"
    assert all(3 << 19 <= value <= 2 * 1048320 for value in sums)
    for k in range(4):
        fields = [matrix[s][k] & 0x3FFFF for s in range(4)]
        assert sorted(field >> 17 for field in fields) == [0, 0, 1, 1]
        for field in fields:
            assert bin(field & 0x1FF).count("1") >= 5 and bin(field >> 9).count("1") >= 5
        assert fields[0] | fields[1] | fields[2] | fields[3] == 0x3FFFF
        pairs = [field & field >> 1 for field in fields]
        assert pairs[0] | pairs[1] | pairs[2] | pairs[3] == 0x1FFFF
        assert pairs[0] & pairs[1] & pairs[2] & pairs[3] == 0


def test_tracker_file_as_read():
    words = read_words("tracker_cases.mem")
    count = words[0]
    assert len(words) == 1 + 1569 * count
    for case in range(count):
        block = words[1 + 1569 * case:1 + 1569 * (case + 1)]
        assert max(block[:1568]) <= 4095
        word = model.result_word(model.track(block[:784], block[784:1568]))
        assert block[1568] == word and word & 0x30000 == 0x10000
