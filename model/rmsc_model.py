#!/usr/bin/env python3
"""Sundial-RMSC reference model."""

import argparse
import math
import random
import re
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_taps  # noqa: E402

LATENCY = 23
RESET_REACH = 22
ROW_BEATS = 512
WIDTH = 2 * ROW_BEATS
TAPS_RANGE = range(12, 17)


def package_taps():
    """TAPS as the RTL package sets it."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "rmsc_pkg.sv"
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", package.read_text())
    if not match:
        raise SystemExit(f"cannot read TAPS from {package}")
    return int(match.group(1))


TAPS_DEFAULT = package_taps()

VALID = 1 << 23
PACKET = 1 << 22
FRAME = 1 << 21
ROW = 1 << 20
HEADER = 1 << 19

TARGET_PDAF = 0
TARGET_KERNEL = 1
TARGET_REGISTERS = 2
TARGET_NONE = 3

RATIO, FLOOR, ROW_PHASE, COL_PHASE = range(4)
REGISTER_DEFAULTS = (0x40, 0x0100, 0, 0)
REGISTER_MASKS = (0xFF, 0xFFFF, 0x3E, 0x3E)

# DEFECT has no shadow copy, so it lives beside the four shadowed registers
DEFECT = 4
DEFECT_ENABLE = 1 << 15
DEFECT_COLUMN = 0x3FF

PDAF_WORDS = 128
PDAF_BEATS = 4
KERNEL_ENTRIES = 128
KERNEL_BEATS = 16

TAP_TABLE = gen_taps.table()

# Set by --break to show that the self-test catches a wrong rule
BROKEN = {"mean": False, "defect": False}


# Beat encoding

def pixel_beat(pixel0, pixel1, frame=False, row=False):
    return VALID | (FRAME if frame else 0) | (ROW if row else 0) | (pixel1 << 10) | pixel0


def header_beat(target, address):
    return VALID | PACKET | HEADER | (target << 16) | (address & 0x7F)


def data_beat(value):
    return VALID | PACKET | (value & 0xFFFF)


def east_beat(pixel0, pixel1, frame, row):
    return pixel_beat(pixel0, pixel1, frame, row)


def signed8(value):
    return value - 256 if value & 0x80 else value


# Arithmetic rules

def group_mean(total, count):
    if BROKEN["mean"]:
        return total // count
    return (2 * total + count) // (2 * count)


def bin_products(p00, p01, p10, p11):
    gx = (p01 + p11) - (p00 + p10)
    gy = (p10 + p11) - (p00 + p01)
    return (gx * gx) >> 4, (gy * gy) >> 4, (gx * gy) >> 5


def orientation(a_signed, b_signed):
    a = abs(a_signed)
    b = abs(b_signed)
    if 128 * b < 53 * a:
        return 0 if a_signed >= 0 else 4
    if 128 * a < 53 * b:
        return 2 if b_signed >= 0 else 6
    if a_signed >= 0:
        return 1 if b_signed >= 0 else 7
    return 3 if b_signed >= 0 else 5


def classify(sxx, syy, sxy, ratio, floor):
    a_signed = sxx - syy
    b_signed = 4 * sxy
    total = sxx + syy
    coherent = 256 * (a_signed * a_signed + b_signed * b_signed) >= ratio * total * total
    high = 1 if coherent and total >= floor else 0
    return orientation(a_signed, b_signed), high


def interpolate(taps, weights):
    accumulator = sum(tap * weight for tap, weight in zip(taps, weights))
    return min(max((accumulator + 64) >> 7, 0), 1023)


def kernel_weights(entry_word, pixel, taps):
    base = 128 * pixel
    return [signed8((entry_word >> (base + 8 * t)) & 0xFF) for t in range(taps)]


# Stripe content

class Stripe:
    """Pixels, flags and bin products of one stripe, with its registers."""

    def __init__(self, registers):
        self.registers = registers
        self.row_phase = registers[ROW_PHASE]
        self.col_phase = registers[COL_PHASE]
        self.pixels = []
        self.flags = []
        self.pxx = []
        self.pyy = []
        self.pxy = []
        self.means = {}
        self.row = 0
        self.count = 0

    def start_row(self):
        self.pixels.append([0] * WIDTH)
        self.flags.append([False] * WIDTH)
        if self.row % 2 == 1:
            self.pxx.append([0] * ROW_BEATS)
            self.pyy.append([0] * ROW_BEATS)
            self.pxy.append([0] * ROW_BEATS)

    def add_bin(self, beat):
        top = self.row - 1
        bottom = self.row
        column = 2 * beat
        flags = self.flags
        if flags[top][column] or flags[top][column + 1] or flags[bottom][column] or flags[bottom][column + 1]:
            return
        pixels = self.pixels
        pxx, pyy, pxy = bin_products(pixels[top][column], pixels[top][column + 1],
                                     pixels[bottom][column], pixels[bottom][column + 1])
        bin_row = top // 2
        self.pxx[bin_row][beat] = pxx
        self.pyy[bin_row][beat] = pyy
        self.pxy[bin_row][beat] = pxy

    def tensor(self, r, c):
        # sum the 7x7 bins anchored at rows r0-6..r0+6 and columns c-6..c+6
        r0 = r - (r % 2)
        first_row = (r0 - 6) // 2
        first_column = (c - 6) // 2
        sums = []
        for table in (self.pxx, self.pyy, self.pxy):
            total = 0
            for bin_row in range(first_row, first_row + 7):
                total += sum(table[bin_row][first_column:first_column + 7])
            sums.append(total)
        return sums

    def patched(self, s, x):
        value = self.pixels[s][x]
        if not self.flags[s][x]:
            return value
        top = s - (s + self.row_phase) % 4
        left = x - (x + self.col_phase) % 4
        key = (top, left)
        if key not in self.means:
            total = 0
            count = 0
            for row in range(top, top + 4):
                for column in range(left, left + 4):
                    if not self.flags[row][column]:
                        total += self.pixels[row][column]
                        count += 1
            self.means[key] = group_mean(total, count) if count else None
        mean = self.means[key]
        return value if mean is None else mean


# Cycle model

class Model:
    """Block seen at its ports, one call of step() a clock."""

    def __init__(self, taps=TAPS_DEFAULT):
        if taps not in TAPS_RANGE:
            raise ValueError(f"TAPS {taps} is outside 12..16")
        self.taps = taps
        self.cycle = 0
        self.pdaf = [0] * PDAF_WORDS
        self.kernel = [0] * KERNEL_ENTRIES
        self.pairs = []
        self.reset()

    def reset(self):
        self.shadow = list(REGISTER_DEFAULTS)
        self.in_effect = tuple(REGISTER_DEFAULTS)
        self.defect = 0
        self.stripe = None
        self.end_header()

    def end_header(self):
        self.target = None
        self.address = 0
        self.word = 0
        self.word_beats = 0

    def step(self, rst_n, word):
        cycle = self.cycle
        self.cycle += 1

        # drop pairs still in flight at a reset
        if not rst_n:
            while self.pairs and self.pairs[-1][0] >= cycle - (RESET_REACH - 1):
                self.pairs.pop()
            self.reset()
            return
        if not word & VALID:
            return

        # packet beats end the stripe, normally or as an error
        if word & PACKET:
            self.stripe = None
            self.packet(word & 0xFFFFF)
            return

        # stripe state
        self.end_header()
        stripe = self.stripe
        if word & FRAME:
            self.in_effect = tuple(self.shadow)
            stripe = self.stripe = Stripe(self.in_effect)
            stripe.start_row()
        elif stripe is None:
            return
        elif word & ROW:
            if stripe.count != ROW_BEATS:
                self.stripe = None
                return
            stripe.row += 1
            stripe.count = 0
            stripe.start_row()
        elif stripe.count == ROW_BEATS:
            self.stripe = None
            return
        self.take(stripe, word, cycle)

    def packet(self, payload):
        if payload & HEADER:
            self.end_header()
            self.target = (payload >> 16) & 3
            self.address = payload & 0x7F
            return
        if self.target is None or self.target == TARGET_NONE:
            return
        value = payload & 0xFFFF
        if self.target == TARGET_REGISTERS:
            self.write_register(self.address, value)
            self.address = (self.address + 1) % 128
            return
        self.word |= value << (16 * self.word_beats)
        self.word_beats += 1
        if self.target == TARGET_PDAF and self.word_beats == PDAF_BEATS:
            self.pdaf[self.address] = self.word
        elif self.target == TARGET_KERNEL and self.word_beats == KERNEL_BEATS:
            self.kernel[self.address] = self.word
        else:
            return
        self.address = (self.address + 1) % 128
        self.word = 0
        self.word_beats = 0

    def write_register(self, index, value):
        if index < 4:
            self.shadow[index] = value & REGISTER_MASKS[index]
        elif index == DEFECT:
            self.defect = value & (DEFECT_ENABLE | DEFECT_COLUMN)

    def defective_column(self, cycle):
        """Stripe column that DEFECT flags for the beat taken in this cycle, or None."""
        if not self.defect & DEFECT_ENABLE:
            return None
        column = self.defect & DEFECT_COLUMN
        return column + 1 if BROKEN["defect"] else column

    def pdaf_class(self, py, px):
        return (self.pdaf[2 * py + px // 32] >> (2 * (px % 32))) & 3

    def take(self, stripe, word, cycle):
        beat = stripe.count
        stripe.count += 1
        row = stripe.row
        column = 2 * beat
        py = (row + stripe.row_phase) % 64
        defective = self.defective_column(cycle)
        for pixel in (0, 1):
            px = (column + pixel + stripe.col_phase) % 64
            stripe.pixels[row][column + pixel] = (word >> (10 * pixel)) & 0x3FF
            stripe.flags[row][column + pixel] = self.pdaf_class(py, px) != 0 or column + pixel == defective
        if row % 2 == 1:
            stripe.add_bin(beat)
        if row >= 15 and beat >= 7:
            self.emit(stripe, row - 7, column - 6, cycle)

    def emit(self, stripe, r, c, cycle):
        ratio, floor, row_phase, col_phase = stripe.registers
        sxx, syy, sxy = stripe.tensor(r, c)
        o, h = classify(sxx, syy, sxy, ratio, floor)
        py = (r + row_phase) % 64
        px = (c + col_phase) % 64
        q = 2 * (py % 4) + (px % 4) // 2
        entry = 16 * o + 8 * h + q
        position = gen_taps.position(py, px)
        outputs = []
        for pixel in (0, 1):
            taps = [stripe.patched(r - 8 + i, c - 8 + j)
                    for i, j, _ in TAP_TABLE[position][pixel][:self.taps]]
            outputs.append(interpolate(taps, kernel_weights(self.kernel[entry], pixel, self.taps)))
        value = east_beat(outputs[0], outputs[1], r == 8 and c == 8, c == 8)
        self.pairs.append((cycle, value, entry))

    def run(self, cycles):
        for rst_n, word in cycles:
            self.step(rst_n, word)
        return self.pairs


def run(cycles, taps=TAPS_DEFAULT):
    """Return the emitted pairs as (completing_cycle, e_stream)."""
    return [(cycle, value) for cycle, value, _ in Model(taps).run(cycles)]


# Stream helpers

def table_packets(pdaf_words, kernel_entries):
    beats = [header_beat(TARGET_PDAF, 0)]
    for word in pdaf_words:
        beats += [data_beat(word >> (16 * k)) for k in range(PDAF_BEATS)]
    beats.append(header_beat(TARGET_KERNEL, 0))
    for entry in kernel_entries:
        beats += [data_beat(entry >> (16 * k)) for k in range(KERNEL_BEATS)]
    return beats


def register_packets(values):
    return [header_beat(TARGET_REGISTERS, 0)] + [data_beat(value) for value in values]


def stripe_beats(image):
    beats = []
    for row, pixels in enumerate(image):
        for beat in range(ROW_BEATS):
            beats.append(pixel_beat(pixels[2 * beat], pixels[2 * beat + 1],
                                    frame=(row == 0 and beat == 0), row=(beat == 0)))
    return beats


def pack_entry(weights0, weights1):
    word = 0
    for pixel, weights in enumerate((weights0, weights1)):
        for t, weight in enumerate(weights):
            word |= (weight & 0xFF) << (128 * pixel + 8 * t)
    return word


def pack_pdaf(classes):
    """classes[py][px] -> 128 table words."""
    words = []
    for py in range(64):
        for half in range(2):
            word = 0
            for m in range(32):
                word |= classes[py][32 * half + m] << (2 * m)
            words.append(word)
    return words


# Hex files

def read_input_hex(path):
    words = [int(token, 16) for line in Path(path).read_text().splitlines()
             for token in line.split("//")[0].split()]
    count = words[0]
    return [((word >> 24) & 1, word & 0xFFFFFF) for word in words[1:1 + count]]


def write_output_hex(path, pairs, generator):
    lines = [f"// Generated by {generator}; do not edit.", f"{len(pairs):014x}"]
    lines += [f"{(cycle << 24) | value:014x}" for cycle, value in pairs]
    Path(path).write_text("\n".join(lines) + "\n")


# Self-test

def flat_run(value, taps, entry_weights, rng):
    classes = [[rng.choice((0, 0, 1, 2, 3)) for _ in range(64)] for _ in range(64)]
    for row in range(8, 12):
        for column in range(20, 24):
            classes[row][column] = 3
    entries = [pack_entry(*entry_weights(rng)) for _ in range(KERNEL_ENTRIES)]
    cycles = [(0, 0)] * 3
    cycles += [(1, beat) for beat in table_packets(pack_pdaf(classes), entries)]
    cycles += [(1, beat) for beat in register_packets([0x40, 0, 18, 38])]
    image = [[value] * WIDTH for _ in range(16)]
    cycles += [(1, beat) for beat in stripe_beats(image)]
    cycles += [(1, 0)] * 40
    pairs = run(cycles, taps)
    outputs = set()
    for _, beat in pairs:
        outputs.add(beat & 0x3FF)
        outputs.add((beat >> 10) & 0x3FF)
    return len(pairs), outputs


def balanced_weights(rng, used):
    weights = [rng.randint(-40, 60) for _ in range(used)]
    while sum(weights) != 128:
        t = rng.randrange(used)
        step = 1 if sum(weights) < 128 else -1
        if -128 <= weights[t] + step <= 127:
            weights[t] += step
    return weights + [0] * (16 - used)


def defect_flags(writes, reset_after=False):
    """Flagged columns of every row of a 16-row stripe after these register writes, with no PDAF pixel."""
    cycles = [(0, 0)] * 3
    cycles += [(1, beat) for beat in table_packets([0] * PDAF_WORDS, [])]
    for index, values in writes:
        cycles += [(1, header_beat(TARGET_REGISTERS, index))] + [(1, data_beat(value)) for value in values]
    if reset_after:
        cycles += [(0, 0)] * 2
    rng = random.Random(len(writes))
    image = [[rng.randrange(1024) for _ in range(WIDTH)] for _ in range(16)]
    cycles += [(1, beat) for beat in stripe_beats(image)]
    block = Model(TAPS_DEFAULT)
    block.run(cycles)
    return [sorted(x for x in range(WIDTH) if block.stripe.flags[s][x]) for s in range(16)]


def self_test():
    failures = []

    def check(name, passed, detail=""):
        print(f"  {'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not passed:
            failures.append(name)

    # taps and their groups inside the window
    print("checking tap positions")
    outside = 0
    group_outside = 0
    for py in range(8):
        for px in range(0, 8, 2):
            for pixel in (0, 1):
                for i, j, group in TAP_TABLE[gen_taps.position(py, px)][pixel]:
                    if not (4 <= i <= 12 and 4 <= j <= 13):
                        outside += 1
                    top = i - (py - 8 + i) % 4
                    left = j - (px - 8 + j) % 4
                    if not (0 <= top and top + 3 <= 15 and 0 <= left and left + 3 <= 15):
                        group_outside += 1
    check("taps within rows r-4..r+4 and columns c-4..c+5", outside == 0, f"{outside} outside")
    check("tap groups within the window", group_outside == 0, f"{group_outside} outside")

    # nearest-first order makes shorter tap lists prefixes
    print("checking tap order")
    unordered = 0
    for py in range(8):
        for px in range(0, 8, 2):
            for pixel in (0, 1):
                distances = [(i - 8) ** 2 + (j - 8 - pixel) ** 2
                             for i, j, _ in TAP_TABLE[gen_taps.position(py, px)][pixel]]
                unordered += distances != sorted(distances)
    check("taps sorted by distance", unordered == 0, f"{unordered} lists out of order")

    # group mean against exact fractions
    print("checking the patch mean for n = 1..16 and every sum")
    wrong = 0
    for count in range(1, 17):
        for total in range(0, 1023 * count + 1):
            exact = math.floor(Fraction(total, count) + Fraction(1, 2))
            wrong += group_mean(total, count) != exact
    check("mean = floor((2S+n)/(2n)) is S/n rounded half up", wrong == 0, f"{wrong} mismatches")

    # orientation sectors against the angle of (A, B)
    print("checking orientation sectors")
    rng = random.Random(7)
    misplaced = 0
    for _ in range(20000):
        a_signed = rng.randint(-10 ** 6, 10 ** 6)
        b_signed = rng.randint(-10 ** 6, 10 ** 6)
        angle = math.degrees(math.atan2(b_signed, a_signed)) % 360
        offset = (angle - 22.5) % 45
        if min(offset, 45 - offset) < 0.05:
            continue
        sector = int(((angle + 22.5) % 360) // 45)
        misplaced += orientation(a_signed, b_signed) != sector
    check("orientation is the 45-degree sector of (A, B)", misplaced == 0, f"{misplaced} misplaced")

    # DEFECT flags its column in every row
    print("checking the DEFECT column")
    for column in (0, 7, 501, 1018, 1023):
        rows = defect_flags([(DEFECT, [0x8000 | column])])
        check(f"DEFECT at column {column} flags that column in all 16 rows", rows == [[column]] * 16,
              f"row 0 flags {rows[0][:4]}")
    rows = defect_flags([(DEFECT, [0xFC00 | 517])])
    check("data bits 14:10 are ignored", rows == [[517]] * 16, f"row 0 flags {rows[0][:4]}")
    rows = defect_flags([(DEFECT, [0x7FFF])])
    check("bit 15 clear flags nothing", rows == [[]] * 16, f"row 0 flags {rows[0][:4]}")
    rows = defect_flags([(0, [0x40, 0x100, 0, 0, 0x8000 | 300, 0x8000 | 301]), (5, [0] * 123)])
    check("index 4 follows index 3, and indexes 5 to 127 leave DEFECT", rows == [[300]] * 16,
          f"row 0 flags {rows[0][:4]}")
    rows = defect_flags([(DEFECT, [0x8000 | 300])], reset_after=True)
    check("reset clears DEFECT", rows == [[]] * 16, f"row 0 flags {rows[0][:4]}")

    # flat fields
    print("running flat fields through the cycle model")
    for taps in (16, 12):
        for value in (0, 512, 1023, 345):
            pairs, outputs = flat_run(value, taps, lambda r: (balanced_weights(r, taps), balanced_weights(r, taps)),
                                      random.Random(value + taps))
            check(f"TAPS {taps}, flat {value}, first TAPS weights sum to 128",
                  pairs == 505 and outputs == {value}, f"{pairs} pairs, outputs {sorted(outputs)[:4]}")

    # weights beyond TAPS break a flat field
    spread = [8] * 16
    pairs, outputs = flat_run(1023, 12, lambda r: (spread, spread), random.Random(1))
    check("TAPS 12, flat 1023, 16 weights summing to 128 give another value",
          pairs == 505 and outputs != {1023}, f"outputs {sorted(outputs)}")

    print("PASS" if not failures else f"FAIL ({len(failures)} checks: {', '.join(failures)})")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Sundial-RMSC reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's own rules")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="truncate the patch mean and move the DEFECT column by one, so that the self-test "
                             "must fail")
    parser.add_argument("--input", help="west stream in the in.hex format")
    parser.add_argument("--output", help="write the east pairs in the out.hex format")
    parser.add_argument("--taps", type=int, default=TAPS_DEFAULT)
    arguments = parser.parse_args()
    BROKEN["mean"] = arguments.broken
    BROKEN["defect"] = arguments.broken

    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    if not arguments.input:
        parser.error("give --self-test or --input")
    cycles = read_input_hex(arguments.input)
    print(f"running {len(cycles)} cycles at TAPS {arguments.taps}")
    pairs = run(cycles, arguments.taps)
    print(f"{len(pairs)} pairs")
    if arguments.output:
        write_output_hex(arguments.output, pairs, "model/rmsc_model.py")


if __name__ == "__main__":
    main()
