#!/usr/bin/env python3
# Fault estimate of the lanes' product array

import argparse
import os
import re
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pda_model as model

LANE_COUNTS = (2, 4)
ROWS = 9
WIDTH = 33
FIRST_ADDER_ROW = 2
HALVES = ("low", "high")
OUTPUTS = ("sum", "carry")
CASE_WORDS = 24
CASE_BINS = (0, 1, 2047, 4095)
BIN_MAX = 256 * model.PIXEL_MAX
FRAME_PIXELS = model.FRAME_SIZE * model.FRAME_SIZE
UPPER_COLUMNS = range(20, 31)

U = np.uint64
MASK33 = U((1 << WIDTH) - 1)
MASK42 = U((1 << 42) - 1)
SIGN42 = U(1 << 41)
MASK44 = U((1 << 44) - 1)
MASK28 = U((1 << 28) - 1)


def log(message=""):
    print(message, flush=True)


# Product array as demod_lane writes it

def partial_rows(sums, fields, signed):
    rows = []
    for row in range(ROWS):
        gate = ((fields >> U(row)) & U(1)).astype(bool)
        rows.append(np.where(gate, (sums << U(row)) & MASK33, U(0)))

    # Invert the top row of the signed half and put the 1 of its negation in bit 0 of row 1
    if signed:
        rows[8] = ~rows[8] & MASK33
        rows[1] = rows[1] | U(1)
    return rows


def force(word, column, value):
    bit = U(1 << column)
    return word | bit if value else word & ~bit


# Reduce rows 0 to 8 with one row of full adders per added row, from the state before start_row
def reduce_rows(rows, fault=None, state=None, start_row=FIRST_ADDER_ROW):
    save, carry = state if state is not None else (rows[0], rows[1])
    for row in range(start_row, ROWS):
        addend = rows[row]
        total = save ^ carry ^ addend
        majority = (save & carry) | (save & addend) | (carry & addend)
        if fault is not None and fault[0] == row:
            _, column, output, value = fault
            if output == 0:
                total = force(total, column, value)
            else:
                majority = force(majority, column, value)
        save = total
        carry = (majority << U(1)) & MASK33
    return (save + carry) & MASK33


def reduce_states(rows):
    states = {}
    save, carry = rows[0], rows[1]
    for row in range(FIRST_ADDER_ROW, ROWS):
        states[row] = (save, carry)
        addend = rows[row]
        majority = (save & carry) | (save & addend) | (carry & addend)
        save = save ^ carry ^ addend
        carry = (majority << U(1)) & MASK33
    return states


def half_fields(coefficients):
    fields = coefficients & U(0x3FFFF)
    return fields & U(0x1FF), fields >> U(9)


def join(low, high):
    return ((high << U(9)) + low) & MASK42


def signed42(product):
    value = product.astype(np.int64)
    return np.where(value >= (1 << 41), value - (1 << 42), value)


def extend44(product):
    return ((product ^ SIGN42) - SIGN42) & MASK44


def lane_products(sums, coefficients, inject=None):
    low_fields, high_fields = half_fields(coefficients)
    halves = []
    for half, fields in enumerate((low_fields, high_fields)):
        rows = partial_rows(sums, fields, half == 1)
        fault = inject[1:] if inject is not None and inject[0] == half else None
        halves.append(reduce_rows(rows, fault))
    return join(halves[0], halves[1])


# Stokes words as demod_sum adds and rounds the products

def stokes_words(totals):
    pattern = totals.astype(np.uint64) & MASK44
    round_up = ((pattern >> U(15)) & U(1)) & (((pattern & U(0x7FFF)) != 0) | ((pattern >> U(16)) & U(1))).astype(U)
    rounded = ((pattern >> U(16)) + round_up) & MASK28
    return np.where(rounded >> U(27), rounded | U(0xF0000000), rounded)


# Banks of each lane as accum wires them, bank l + lanes x s for source s
def lane_banks(lanes):
    return [[lane + lanes * source for source in range(4 // lanes)] for lane in range(lanes)]


def mapping_line(lanes):
    names = []
    for lane, banks in enumerate(lane_banks(lanes)):
        label = "bank %d" % banks[0] if len(banks) == 1 else "banks " + " and ".join(str(k) for k in banks)
        names.append("lane %d %s%s" % (lane, "reads " if lane == 0 else "", label))
    return "lanes: %d, %s" % (lanes, ", ".join(names))


# Operands of one map: each lane takes its banks with their matrix columns

class MapOperands:

    def __init__(self, name, matrix, banks, lanes):
        self.name = name
        self.matrix = matrix
        self.banks = banks
        self.lanes = lanes
        self.sums = []
        self.coefficients = []
        for banks_of_lane in lane_banks(lanes):
            sums = np.array([[banks[k]] * 4 for k in banks_of_lane], dtype=U)
            coefficients = np.array([[[matrix[t][k] & 0x3FFFF] * model.BIN_COUNT for t in range(4)]
                                     for k in banks_of_lane], dtype=U)
            self.sums.append(sums.reshape(-1))
            self.coefficients.append(coefficients.reshape(-1))

    def shape(self):
        return (4 // self.lanes, 4, model.BIN_COUNT)

    def parts(self, product):
        return extend44(product).reshape(self.shape())

    # Add the lanes' products of each step, then a value's two steps at two lanes, in 44 bits as demod_sum does
    def totals(self, parts):
        step_sums = sum(parts) & MASK44
        return step_sums.sum(axis=0) & MASK44


def model_words(operands):
    words = np.zeros((4, model.BIN_COUNT), dtype=np.uint64)
    for b in range(model.BIN_COUNT):
        values = model.demod_bin(operands.matrix, [bank[b] for bank in operands.banks])
        for t in range(4):
            words[t][b] = model.to_word(values[t])
    return words


# Bench data: case vectors and the bench's pixel generator

def read_cases(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    cases = []
    for index in range(words[0]):
        block = words[1 + CASE_WORDS * index:1 + CASE_WORDS * (index + 1)]
        matrix = [[model.coefficient(block[4 * s + k]) for k in range(4)] for s in range(4)]
        cases.append((matrix, block[16:20], block[20:24]))
    return cases


def xorshift(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def apply_linear(images, x):
    value = 0
    bit = 0
    while x:
        if x & 1:
            value ^= images[bit]
        x >>= 1
        bit += 1
    return value


def jump_images(steps):
    result = [1 << bit for bit in range(32)]
    power = [xorshift(1 << bit) for bit in range(32)]
    while steps:
        if steps & 1:
            result = [apply_linear(power, image) for image in result]
        power = [apply_linear(power, image) for image in power]
        steps >>= 1
    return result


class PixelStream:
    BLOCK = 1024

    def __init__(self, seed):
        self.state = (0x2545F491 + seed) & 0xFFFFFFFF
        self.jump = jump_images(self.BLOCK)

    # Draw the next count values of random_pixel()
    def draw(self, count):
        blocks = -(-count // self.BLOCK)
        starts = [self.state]
        for _ in range(blocks - 1):
            starts.append(apply_linear(self.jump, starts[-1]))
        x = np.array(starts, dtype=np.uint32)
        states = np.empty((blocks, self.BLOCK), dtype=np.uint32)
        for step in range(self.BLOCK):
            x ^= x << np.uint32(13)
            x ^= x >> np.uint32(17)
            x ^= x << np.uint32(5)
            states[:, step] = x
        states = states.reshape(-1)[:count]
        self.state = int(states[-1])
        return ((states >> np.uint32(8)) & np.uint32(0xFFF)).astype(np.int64)


def bin_of_position():
    position = np.arange(FRAME_PIXELS)
    return ((position >> 14) << 6) | ((position & 1023) >> 4)


# Bank sums of a map of frames from KIND_DESIGNED: designed bins hold the case's sums, the others the fill
def designed_banks(case_sums, frames, stream, fill_high):
    bins = bin_of_position()
    designed = np.isin(bins, CASE_BINS)
    banks = [np.zeros(model.BIN_COUNT, dtype=np.int64) for _ in range(4)]
    for frame in range(frames):
        for state in range(4):
            values = stream.draw(int((~designed).sum()))
            if fill_high:
                values = 4000 + values % 96
            banks[state] += np.bincount(bins[~designed], weights=values, minlength=model.BIN_COUNT).astype(np.int64)
    for state in range(4):
        for b in CASE_BINS:
            banks[state][b] = case_sums[state]
    return [[int(value) for value in bank] for bank in banks]


def read_bank_sums(path):
    banks = [[None] * model.BIN_COUNT for _ in range(4)]
    pattern = re.compile(r"BANK_SUM (\d+) (\d+) (\d+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                state, b, value = (int(group) for group in match.groups())
                banks[state][b] = value
    if any(value is None for bank in banks for value in bank):
        raise SystemExit("%s does not hold all 4 x 4096 bank sums" % path)
    return banks


# Fault list: every full adder's sum and carry output stuck at 0 and at 1

def fault_list(lanes):
    faults = []
    for lane in range(lanes):
        for half in range(2):
            for row in range(FIRST_ADDER_ROW, ROWS):
                for column in range(WIDTH):
                    for output in range(2):
                        for value in range(2):
                            faults.append((lane, half, row, column, output, value))
    return faults


def fault_name(fault):
    lane, half, row, column, output, value = fault
    return "lane %d %s half row %d column %d %s stuck at %d" % (lane, HALVES[half], row, column, OUTPUTS[output], value)


# Output values of every full adder over a set of operand pairs: which ever show 1, which ever show 0
def adder_outputs(sums, fields, signed):
    rows = partial_rows(sums, fields, signed)
    ones = [[0, 0] for _ in range(ROWS)]
    zeros = [[0, 0] for _ in range(ROWS)]
    save, carry = rows[0], rows[1]
    for row in range(FIRST_ADDER_ROW, ROWS):
        addend = rows[row]
        total = save ^ carry ^ addend
        majority = (save & carry) | (save & addend) | (carry & addend)
        for output, word in enumerate((total, majority)):
            ones[row][output] = int(np.bitwise_or.reduce(word))
            zeros[row][output] = int(np.bitwise_or.reduce(~word & MASK33))
        save = total
        carry = (majority << U(1)) & MASK33
    return ones, zeros


def merge_outputs(seen, ones, zeros):
    if seen is None:
        return ones, zeros
    return ([[seen[0][r][o] | ones[r][o] for o in range(2)] for r in range(ROWS)],
            [[seen[1][r][o] | zeros[r][o] for o in range(2)] for r in range(ROWS)])


def operand_sums(limit, rng, exhaustive):
    if exhaustive:
        return [np.arange(start, min(start + (1 << 20), limit + 1), dtype=U) for start in range(0, limit + 1, 1 << 20)]
    values = set(rng.integers(0, limit + 1, 16384).tolist())
    values.update(range(max(0, limit - 4096), limit + 1))
    values.update(range(0, 1024))
    for bit in range(25):
        for offset in (-1, 0, 1):
            if 0 <= (1 << bit) + offset <= limit:
                values.add((1 << bit) + offset)
    values.update(limit - value for value in rng.integers(0, 1 << 16, 4096).tolist())
    return [np.array(sorted(values), dtype=U)]


# Fault sites that some operand pair within the limit activates, for both halves
def reachable(limit, exhaustive, rng):
    result = {}
    chunks = operand_sums(limit, rng, exhaustive)
    for half in range(2):
        seen = None
        for fields in range(512):
            for sums in chunks:
                seen = merge_outputs(seen, *adder_outputs(sums, np.full(sums.shape, fields, dtype=U), half == 1))
        result[half] = seen
    return result


def activated(reach, fault):
    lane, half, row, column, output, value = fault
    ones, zeros = reach[half]
    words = zeros if value == 1 else ones
    return bool((words[row][output] >> column) & 1)


# A forced carry of column 32 leaves the array, so no operand can show it
def observable(fault):
    _, _, _, column, output, _ = fault
    return not (output == 1 and column == WIDTH - 1)


# Detection of every fault by one map
def detect(operands, faults, progress=True):
    products = [lane_products(operands.sums[lane], operands.coefficients[lane]) for lane in range(operands.lanes)]
    parts = [operands.parts(product) for product in products]
    words = stokes_words(operands.totals(parts))

    caught = {}
    started = time.time()
    for lane in range(operands.lanes):
        low_fields, high_fields = half_fields(operands.coefficients[lane])
        rows = [partial_rows(operands.sums[lane], fields, half == 1) for half, fields in enumerate((low_fields, high_fields))]
        states = [reduce_states(rows[half]) for half in range(2)]
        halves = [reduce_rows(rows[half]) for half in range(2)]
        others = parts[:lane] + parts[lane + 1:]
        for fault in faults:
            if fault[0] != lane:
                continue
            _, half, row, column, output, value = fault
            faulty = reduce_rows(rows[half], (row, column, output, value), states[half][row], row)
            if np.array_equal(faulty, halves[half]):
                caught[fault] = False
                continue
            product = join(faulty, halves[1]) if half == 0 else join(halves[0], faulty)
            changed = stokes_words(operands.totals(others + [operands.parts(product)]))
            caught[fault] = not np.array_equal(changed, words)
        if progress:
            log("  %s: lane %d simulated, %.1f s" % (operands.name, lane, time.time() - started))
    return caught


# Self-checks of the array

def check_array(rng, inject):
    sums = np.concatenate([rng.integers(0, 1 << 24, 200000, dtype=np.uint64),
                           np.array([0, 1, BIN_MAX, 2 * BIN_MAX, 16 * BIN_MAX, (1 << 24) - 1], dtype=U)])
    coefficients = np.concatenate([rng.integers(0, 1 << 18, 200000, dtype=np.uint64),
                                   np.array([0, 1, 0x1FFFF, 0x20000, 0x3FFFF, 0x1FF], dtype=U)])
    product = signed42(lane_products(sums, coefficients, inject))
    signed = np.where(coefficients >= (1 << 17), coefficients.astype(np.int64) - (1 << 18), coefficients.astype(np.int64))
    expected = sums.astype(np.int64) * signed
    return int((product != expected).sum()), len(sums)


def check_map(operands, inject):
    parts = []
    for lane in range(operands.lanes):
        fault = inject[1:] if inject is not None and inject[0] == lane else None
        parts.append(operands.parts(lane_products(operands.sums[lane], operands.coefficients[lane], fault)))
    words = stokes_words(operands.totals(parts))
    expected = model_words(operands)
    return int((words != expected).sum())


# Report

def share(part, whole):
    return "%d of %d (%.2f%%)" % (part, whole, 100.0 * part / whole if whole else 0.0)


def count_escapes(faults, caught, keep):
    group = [fault for fault in faults if keep(fault)]
    return sum(not caught[fault] for fault in group), len(group)


def report(name, frames, lanes, faults, caught, shown_any, shown_here):
    upper = lambda fault: fault[3] in UPPER_COLUMNS
    log("%s: escapes %s of all faults" % (name, share(*count_escapes(faults, caught, lambda f: True))))
    log("%s: escapes %s of the faults that some sums can show" % (
        name, share(*count_escapes(faults, caught, lambda f: shown_any[f]))))
    log("%s: escapes %s of the faults that sums at N = %d can show" % (
        name, share(*count_escapes(faults, caught, lambda f: shown_here[f])), frames))
    log("%s: columns 20 to 30: escapes %s of all, %s of those some sums can show, %s of those N = %d can show" % (
        name, share(*count_escapes(faults, caught, upper)),
        share(*count_escapes(faults, caught, lambda f: upper(f) and shown_any[f])),
        share(*count_escapes(faults, caught, lambda f: upper(f) and shown_here[f])), frames))
    for half in range(2):
        for output in range(2):
            log("%s: %s half %s outputs: escapes %s" % (
                name, HALVES[half], OUTPUTS[output],
                share(*count_escapes(faults, caught, lambda f: f[1] == half and f[4] == output))))

    # Tabulate escapes by column
    adder_rows = ROWS - FIRST_ADDER_ROW
    log("%s: escapes by column, %d faults a cell (%d lanes x %d rows x stuck at 0 and 1);" % (
        name, 2 * lanes * adder_rows, lanes, adder_rows))
    log("  'beyond N' escapes no sum of N = %d frames can show, 'never' escapes no sum at all can show" % frames)
    log("  column  low sum  low carry  high sum  high carry    all  beyond N  never")
    for column in range(WIDTH):
        cells = []
        for half in range(2):
            for output in range(2):
                cells.append(count_escapes(faults, caught, lambda f: f[1] == half and f[4] == output and f[3] == column)[0])
        beyond = sum(not caught[f] and shown_any[f] and not shown_here[f] for f in faults if f[3] == column)
        never = sum(not caught[f] and not shown_any[f] for f in faults if f[3] == column)
        log("  %6d  %7d  %9d  %8d  %10d  %5d  %8d  %5d" % (column, *cells, sum(cells), beyond, never))

    # List the escapes that the map could have shown
    missed = [fault for fault in faults if shown_here[fault] and not caught[fault]]
    small = [fault for fault in missed if fault_weight(fault) < 16]
    log("%s: %d escapes that sums at N = %d can show, %d of them changing a product by less than 2^16, which"
        " rounding hides unless a word sits at a rounding boundary" % (name, len(missed), frames, len(small)))
    for fault in missed:
        if fault not in small:
            log("  %s" % fault_name(fault))


# Weight of a forced output in the product: a sum at its column, a carry one column up, the high half 9 up
def fault_weight(fault):
    _, half, _, column, output, _ = fault
    return column + output + 9 * half


def parse_fault(text):
    fields = [int(value) for value in text.split(",")]
    if len(fields) != 6:
        raise argparse.ArgumentTypeError("give lane,half,row,column,output,value")
    return tuple(fields)


def main():
    parser = argparse.ArgumentParser(description="Single-bit fault estimate of the lanes' product array")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "demod_cases.mem"))
    parser.add_argument("--workload-sums",
                        help="lines 'BANK_SUM state bin sum' with the workload's bank sums, in place of the drawn fill")
    parser.add_argument("--full", action="store_true", help="add bench-full's map at N = 16")
    parser.add_argument("--exhaustive", action="store_true", help="take every sum up to 2 x 256 x 4095 for the reach at N = 2")
    parser.add_argument("--inject", type=parse_fault, help="lane,half,row,column,output,value forced in the checked array")
    parser.add_argument("--lanes", type=int, default=2, help="lane count of the RTL, 2 or 4")
    arguments = parser.parse_args()
    lanes = arguments.lanes
    if lanes not in LANE_COUNTS:
        parser.error("--lanes %d: the RTL builds 2 or 4 lanes" % lanes)
    if arguments.inject is not None and not 0 <= arguments.inject[0] < lanes:
        parser.error("--inject: lane %d does not exist at %d lanes" % (arguments.inject[0], lanes))
    rng = np.random.default_rng(20261226)
    log(mapping_line(lanes))

    faults = fault_list(lanes)
    log("fault list: every full adder of demod_lane's carry-save arrays, sum and carry outputs stuck at 0 and at 1")
    log("  %d lanes x 2 halves (low unsigned, high signed) x %d adder rows (rows 2 to 8 added) x %d columns"
        " x 2 outputs x 2 values = %d faults" % (lanes, ROWS - FIRST_ADDER_ROW, WIDTH, len(faults)))
    log("  a full adder's column is the bit of its inputs; its carry drives bit column + 1 of the carry word")
    log("  a fault is caught by a map when some Stokes word of that map differs from the fault-free word")

    # Check the array against the product
    inject = arguments.inject
    if inject is not None:
        log("injecting %s into the checked array" % fault_name(inject))
    mismatches, count = check_array(rng, None if inject is None else inject[1:])
    log("array against sum x coefficient: %d mismatches of %d operand pairs" % (mismatches, count))
    failed = mismatches != 0

    # Build the maps
    cases = read_cases(arguments.cases)
    maps = []
    matrix, case_sums, _ = cases[40]
    if arguments.workload_sums:
        banks = read_bank_sums(arguments.workload_sums)
        log("workload: bank sums from %s" % arguments.workload_sums)
    else:
        log("workload: drawing the fill of 8 frames from the pixel stream of seed 1, tracker draws left out")
        banks = designed_banks(case_sums, 2, PixelStream(1), False)
    maps.append((MapOperands("workload", matrix, banks, lanes), 2))
    if arguments.full:
        matrix, case_sums, _ = cases[11]
        log("bench-full: drawing the high fill of 64 frames from the pixel stream of seed 8")
        banks = designed_banks(case_sums, 16, PixelStream(8), True)
        maps.append((MapOperands("bench-full", matrix, banks, lanes), 16))
    for operands, frames in maps:
        high = max(max(bank) for bank in operands.banks)
        low = min(min(bank) for bank in operands.banks)
        log("%s: N = %d, bank sums %d to %d" % (operands.name, frames, low, high))

    # Check the fault-free Stokes words against the model
    for operands, _ in maps:
        differ = check_map(operands, inject)
        log("%s: fault-free array against the model's Stokes words: %d of %d words differ" % (
            operands.name, differ, 4 * model.BIN_COUNT))
        failed |= differ != 0
    if failed:
        log("CHECK FAIL: the array model disagrees with the model")
        return 1
    if inject is not None:
        log("CHECK FAIL: the injected fault was not seen")
        return 1

    # Reach of every fault within each map's sums
    reach = {}
    for frames in sorted({frames for _, frames in maps} | {16}):
        limit = frames * BIN_MAX
        started = time.time()
        every = arguments.exhaustive and frames <= 2
        reach[frames] = reachable(limit, every, rng)
        shown = sum(activated(reach[frames], fault) and observable(fault) for fault in faults)
        log("reach at N = %d (sums up to %d, %s): %s faults can be shown, %.1f s" % (
            frames, limit, "every sum" if every else "sampled sums", share(shown, len(faults)),
            time.time() - started))

    # Simulate the faults on each map
    shown_any = {fault: activated(reach[16], fault) and observable(fault) for fault in faults}
    caught_by_any = {fault: False for fault in faults}
    for operands, frames in maps:
        log("%s: simulating %d faults" % (operands.name, len(faults)))
        caught = detect(operands, faults)
        shown_here = {fault: activated(reach[frames], fault) and observable(fault) for fault in faults}
        report(operands.name, frames, lanes, faults, caught, shown_any, shown_here)
        for fault in faults:
            caught_by_any[fault] |= caught[fault]

    # Combine the maps
    if len(maps) > 1:
        names = " and ".join(operands.name for operands, _ in maps)
        log("%s together: escapes %s of the faults that some sums can show, %s of those in columns 20 to 30" % (
            names, share(*count_escapes(faults, caught_by_any, lambda f: shown_any[f])),
            share(*count_escapes(faults, caught_by_any, lambda f: shown_any[f] and f[3] in UPPER_COLUMNS))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
