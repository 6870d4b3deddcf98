# PDA reference model

from collections import namedtuple

FRAME_SIZE = 1024
BIN_SIZE = 16
BINS_PER_SIDE = FRAME_SIZE // BIN_SIZE
BIN_COUNT = BINS_PER_SIDE * BINS_PER_SIDE
PIXEL_MAX = 4095
MAX_FRAMES = 16
BANK_SUM_MAX = BIN_SIZE * BIN_SIZE * PIXEL_MAX * MAX_FRAMES

COEFFICIENT_BITS = 18
FRACTION_BITS = 16
STOKES_NAMES = ("I", "Q", "U", "V")

REGION = 28
PATCH = 24
SEARCH = 2
SHIFTS = 2 * SEARCH + 1
SAD_MAX = PATCH * PATCH * PIXEL_MAX

ALIGN, ACCUM, DEMOD = 0, 1, 2
EARLY_SOF, STRAY, GAP, REGION_CUT, SWAP_REFUSED = 1, 2, 4, 8, 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_word(value, bits=32):
    return value & ((1 << bits) - 1)


# Binning

def bin_sums(frame):
    if len(frame) != FRAME_SIZE * FRAME_SIZE:
        raise ValueError("a frame holds 1024 x 1024 pixels")
    sums = [0] * BIN_COUNT

    # Add each 16-pixel row segment into its bin
    for row in range(FRAME_SIZE):
        start = row * FRAME_SIZE
        first_bin = (row // BIN_SIZE) * BINS_PER_SIDE
        for column in range(BINS_PER_SIDE):
            segment = frame[start + column * BIN_SIZE:start + (column + 1) * BIN_SIZE]
            sums[first_bin + column] += sum(segment)
    return sums


def bank_sums(frames):
    if not 1 <= len(frames) <= MAX_FRAMES:
        raise ValueError("a bank holds 1 to 16 frames")
    bank = list(frames[0])
    for sums in frames[1:]:
        bank = [total + value for total, value in zip(bank, sums)]
    return bank


# Demodulation

def coefficient(field):
    return to_signed(field, COEFFICIENT_BITS)


def round_half_even(value, bits=FRACTION_BITS):
    half = 1 << (bits - 1)

    # Split with floor semantics, so a negative value keeps a positive remainder
    quotient = value >> bits
    remainder = value - (quotient << bits)

    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def demod_bin(matrix, sums):
    for row in matrix:
        for value in row:
            if not -(1 << 17) <= value < (1 << 17):
                raise ValueError("coefficient outside 18 bits signed")
    for value in sums:
        if not 0 <= value < (1 << 24):
            raise ValueError("bank sum outside 24 bits")
    return [round_half_even(sum(m * s for m, s in zip(row, sums))) for row in matrix]


def stokes_stream(banks, matrix):
    words = []
    for index in range(BIN_COUNT):
        values = demod_bin(matrix, [bank[index] for bank in banks])
        for stokes, value in enumerate(values):
            last = index == BIN_COUNT - 1 and stokes == 3
            words.append((to_word(value), last))
    return words


# Accumulation states

class Accumulation:

    def __init__(self):
        self.state = ALIGN
        self.nframes = 1
        self.frames_needed = 1
        self.counts = [0] * 4
        self.banks = [[0] * BIN_COUNT for _ in range(4)]
        self.errors = 0
        self.discards = 0
        self.maps = 0
        self.skip_frame = False

    def apply(self, nframes):
        if not 1 <= nframes <= MAX_FRAMES:
            raise ValueError("NFRAMES lies in 1 to 16")
        self.nframes = nframes

    def restart(self):
        self.state = ACCUM
        self.counts = [0] * 4
        self.frames_needed = self.nframes

    def drop(self, error):
        self.errors |= error
        self.counts = [0] * 4
        self.state = ALIGN

    def discard(self):
        self.discards = min(self.discards + 1, 255)

    # Take one complete frame, and return the banks when the map closes
    def frame(self, state, sums):
        if self.state == DEMOD:
            raise ValueError("no frame can arrive while pix_ready is low")
        full = self.state == ACCUM and self.counts[state] == self.frames_needed
        if self.state == ALIGN or self.skip_frame or full:
            self.skip_frame = False
            self.discard()
            return None

        # Write the first frame of a state without reading
        bank = self.banks[state]
        if self.counts[state] == 0:
            bank[:] = sums
        else:
            bank[:] = [total + value for total, value in zip(bank, sums)]
        self.counts[state] += 1

        if all(count == self.frames_needed for count in self.counts):
            self.state = DEMOD
            return [list(bank) for bank in self.banks]
        return None

    def idle_gap(self):
        if self.state == ALIGN:
            self.restart()
        elif self.state == ACCUM and any(self.counts):
            self.errors |= GAP
            self.restart()

    def start(self, in_frame=False):
        if self.state == DEMOD:
            return
        self.restart()
        self.skip_frame = in_frame

    def early_sof(self):
        self.drop(EARLY_SOF)

    def stray(self):
        self.drop(STRAY)

    def demod_done(self):
        if self.state != DEMOD:
            raise ValueError("no map is being read")
        self.maps = (self.maps + 1) & 0xFF
        self.restart()

    def frames_word(self):
        return sum(count << (8 * state) for state, count in enumerate(self.counts))


# Tracker

TrackResult = namedtuple("TrackResult", "x y border_x border_y sads")


def shift_index(dx, dy):
    return SHIFTS * (dy + SEARCH) + (dx + SEARCH)


def sads(reference, live):
    if len(reference) != REGION * REGION or len(live) != REGION * REGION:
        raise ValueError("a region holds 28 x 28 pixels")
    values = []
    for dy in range(-SEARCH, SEARCH + 1):
        for dx in range(-SEARCH, SEARCH + 1):
            total = 0
            for y in range(PATCH):
                live_start = (y + SEARCH) * REGION + SEARCH
                reference_start = (y + SEARCH + dy) * REGION + SEARCH + dx
                live_row = live[live_start:live_start + PATCH]
                reference_row = reference[reference_start:reference_start + PATCH]
                total += sum(abs(a - b) for a, b in zip(live_row, reference_row))
            values.append(total)
    return values


def axis_offset(minus, centre, plus):
    if centre > minus or centre > plus:
        raise ValueError("the centre must be the minimum")
    numerator = minus - plus
    denominator = 2 * (minus - 2 * centre + plus)
    if denominator == 0:
        raise ValueError("the tie rule leaves no flat minimum off the border")

    # Round 16 n / d half away from zero through a 5-bit quotient
    quotient = 32 * abs(numerator) // denominator
    magnitude = (quotient + 1) >> 1
    return magnitude if numerator >= 0 else -magnitude


def track(reference, live):
    values = sads(reference, live)

    # Take the first minimum in raster order
    best = values.index(min(values))
    dy, dx = divmod(best, SHIFTS)
    dx -= SEARCH
    dy -= SEARCH

    # Refine each axis unless the minimum sits on the grid border
    border_x = abs(dx) == SEARCH
    border_y = abs(dy) == SEARCH
    offset_x = 0
    offset_y = 0
    if not border_x:
        offset_x = axis_offset(values[best - 1], values[best], values[best + 1])
    if not border_y:
        offset_y = axis_offset(values[best - SHIFTS], values[best], values[best + SHIFTS])

    return TrackResult(16 * dx + offset_x, 16 * dy + offset_y,
                       border_x, border_y, values)


def result_word(result, valid=True, sent=False):
    word = to_word(result.x, 7) | to_word(result.y, 7) << 8
    flags = (valid, sent, result.border_x, result.border_y)
    for bit, flag in enumerate(flags):
        word |= int(bool(flag)) << (16 + bit)
    return word
