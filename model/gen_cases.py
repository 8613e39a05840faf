#!/usr/bin/env python3
"""Stripe cases for the testbench."""

import argparse
import copy
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rmsc_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
# The case defects needs nine stripes. Every case is one of the bench's twelve runs, which must stay
# within TOTAL_LIMIT together to keep the bench's time.
CASE_LIMIT = 85000
TOTAL_LIMIT = 600000
TAIL_IDLE = 48


# Pixel sources

def clip(value):
    return min(max(int(round(value)), 0), 1023)


def flat(level):
    return lambda s, x, rng: level


def grating(angle, wavelength, amplitude, level=512, square=False):
    """Sine or square wave whose gradient points at angle degrees (rows grow downward)."""
    ca = math.cos(math.radians(angle))
    sa = math.sin(math.radians(angle))

    def source(s, x, rng):
        wave = math.sin(2 * math.pi * (x * ca + s * sa) / wavelength)
        if square:
            wave = 1.0 if wave >= 0 else -1.0
        return level + amplitude * wave
    return source


def noise(level, spread):
    return lambda s, x, rng: rng.gauss(level, spread)


def noisy_grating(angle, wavelength, amplitude, spread):
    wave = grating(angle, wavelength, amplitude)
    return lambda s, x, rng: wave(s, x, rng) + rng.gauss(0, spread)


def uniform_noise():
    return lambda s, x, rng: rng.randint(0, 1023)


def blocks(size, low, high):
    return lambda s, x, rng: high if ((s // size) + (x // size)) % 2 else low


def compose(height, segments, rng):
    """Image of height rows; segments are (width, source) from left to right."""
    assert sum(width for width, _ in segments) == model.WIDTH
    image = []
    for s in range(height):
        row = []
        for width, source in segments:
            start = len(row)
            row += [clip(source(s, start + k, rng)) for k in range(width)]
        image.append(row)
    return image


def orientation_angle(o):
    # the gradient angle whose doubled angle falls in the middle of sector o
    return 22.5 * o


# Tables

def kernel_table(rng, taps, strength=1.0):
    entries = []
    for _ in range(model.KERNEL_ENTRIES):
        pair = []
        for _ in range(2):
            if rng.random() < 0.5:
                weights = [rng.randint(-int(48 * strength), int(72 * strength)) for _ in range(taps)]
            else:
                weights = [rng.randint(100, 127)] + [rng.randint(-int(30 * strength), int(20 * strength))
                                                      for _ in range(taps - 1)]
            while sum(weights) != 128:
                t = rng.randrange(taps)
                step = 1 if sum(weights) < 128 else -1
                if -128 <= weights[t] + step <= 127:
                    weights[t] += step
            pair.append(weights + [0] * (16 - taps))
        entries.append(model.pack_entry(*pair))
    return entries


def sparse_pdaf(rng):
    classes = [[0] * 64 for _ in range(64)]
    for top in range(0, 64, 16):
        for left in range(0, 64, 16):
            y = top + rng.randrange(14)
            x = left + rng.randrange(14)
            classes[y][x] = 1
            classes[y + 2][x + 1] = 2
            if rng.random() < 0.3:
                classes[rng.randrange(64)][rng.randrange(64)] = 3
    return classes


def dense_pdaf(rng, density):
    classes = [[rng.randint(1, 3) if rng.random() < density else 0 for _ in range(64)] for _ in range(64)]
    for _ in range(12):
        gy = 4 * rng.randrange(16)
        gx = 4 * rng.randrange(16)
        fill = rng.random()
        for y in range(gy, gy + 4):
            for x in range(gx, gx + 4):
                # whole groups flagged, and groups with one or two ordinary pixels left
                classes[y][x] = rng.randint(1, 3)
        if fill < 0.4:
            classes[gy + rng.randrange(4)][gx + rng.randrange(4)] = 0
        elif fill < 0.6:
            classes[gy][gx] = 0
            classes[gy + 3][gx + 3] = 0
    return classes


# Case stream

class Case:
    def __init__(self, name, seed, taps):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.cycles = []
        self.marks = {}
        self.idle_probability = 0.0
        self.flat_levels = []
        self.handovers = []
        self.losses = []
        self.stripe_labels = []
        self.contrasts = []
        self.probes = []

    def mark(self, label):
        self.marks[label] = len(self.cycles)

    def put(self, word, rst_n=1):
        if self.idle_probability and self.rng.random() < self.idle_probability:
            draw = self.rng.random()
            gap = 40 if draw < 0.01 else self.rng.choice((2, 3, 7)) if draw < 0.1 else 1
            self.cycles += [(1, 0)] * gap
        self.cycles.append((rst_n, word))

    def send(self, words):
        for word in words:
            self.put(word)

    def idle(self, count):
        self.cycles += [(1, 0)] * count

    def reset(self, count, junk=False):
        for _ in range(count):
            word = self.rng.randrange(1 << 24) | model.VALID if junk else 0
            self.cycles.append((0, word))

    def tables(self, pdaf_classes, kernel_entries):
        self.send(model.table_packets(model.pack_pdaf(pdaf_classes), kernel_entries))

    def registers(self, ratio, floor, row_phase, col_phase):
        self.send(model.register_packets([ratio, floor, row_phase, col_phase]))

    def rows(self, image, first_row=0, last_row=None, frame=True, pause=None):
        last_row = len(image) if last_row is None else last_row
        for s in range(first_row, last_row):
            row_pause = (lambda beat, s=s: pause(s, beat)) if pause else None
            self.row(image[s], frame and s == 0, pause=row_pause)

    def row(self, pixels, frame=False, beats=model.ROW_BEATS, row_flag=True, pause=None):
        for beat in range(beats):
            self.put(model.pixel_beat(pixels[2 * beat], pixels[2 * beat + 1],
                                      frame=frame and beat == 0, row=row_flag and beat == 0))
            if pause:
                self.idle(pause(beat))

    def handover(self, label, registers):
        """Expect pairs in flight at the coming frame flag to change if classed with these registers."""
        self.handovers.append((label, len(self.cycles), registers))

    def labelled(self, label):
        """Name the coming stripe in the class report."""
        self.stripe_labels.append(label)
        self.mark(f"stripe {len(self.stripe_labels)} ({label})")

    def contrast(self, first, second, columns):
        """Expect the classes of two stripes to differ at exactly these pair columns, in every output row."""
        self.contrasts.append((first, second, list(columns)))

    def probe(self, label, start, rule, kind="differ"):
        """Expect the pairs from the packet beat at start to here to change (or not) under another DEFECT rule."""
        self.probes.append((label, start, len(self.cycles), rule, kind))

    def loss(self, label, start, kind):
        """Expect the pairs to change if the beats from start to here were lost."""
        self.losses.append((label, start, len(self.cycles), kind))

    def prologue(self, pdaf_classes, kernel_entries, registers):
        self.reset(4)
        self.idle(2)
        self.tables(pdaf_classes, kernel_entries)
        self.registers(*registers)


def phases(rng):
    return 2 * rng.randrange(32), 2 * rng.randrange(32)


def rich_segments(rng, strong, weak, extra):
    """Sixteen 64-column segments: eight orientations, then other textures."""
    segments = []
    for o in range(8):
        angle = orientation_angle(o)
        wavelength = rng.choice((10, 14, 18, 24))
        amplitude = strong if o % 2 == 0 else weak
        segments.append((64, grating(angle, wavelength, amplitude, level=rng.randint(300, 700),
                                     square=rng.random() < 0.4)))
    segments += extra
    assert len(segments) == 16
    return segments


def texture_sources(rng):
    return [
        (64, grating(rng.uniform(0, 180), 3, 300)),
        (64, grating(rng.uniform(0, 180), 5, 200)),
        (64, noise(512, 150)),
        (64, uniform_noise()),
        (64, flat(rng.randint(0, 1023))),
        (64, blocks(2, 100, 900)),
        (64, grating(rng.uniform(0, 180), 40, 500, square=True)),
        (64, noise(800, 30)),
    ]


# Cases

def case_workload(taps):
    case = Case("workload", 101, taps)
    rng = case.rng
    case.prologue(sparse_pdaf(rng), kernel_table(rng, taps), (0x50, 3000, 56, 56))
    case.mark("stripe 1 (40 rows)")
    case.rows(compose(40, rich_segments(rng, 400, 12, texture_sources(rng)), rng))
    case.mark("stripe 2 (24 rows, back to back)")
    case.rows(compose(24, rich_segments(rng, 12, 300, texture_sources(rng)[::-1]), rng))
    case.mark("stripe 3 (24 rows, back to back)")
    segments = [(128, noise(512, 200)), (128, grating(30, 9, 450)), (256, uniform_noise()),
                (256, grating(120, 16, 300, square=True)), (256, blocks(4, 0, 1023))]
    case.rows(compose(24, segments, rng))
    return case


def case_idle(taps):
    case = Case("idle", 202, taps)
    rng = case.rng
    case.reset(4)
    case.idle_probability = 0.25
    case.tables(sparse_pdaf(rng), kernel_table(rng, taps))
    case.registers(0x48, 2000, 8, 22)
    case.mark("stripe 1 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 350, 10, texture_sources(rng)), rng))
    case.registers(0x60, 800, 56, 12)
    case.mark("stripe 2 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 15, 250, texture_sources(rng)), rng))
    case.idle_probability = 0.0
    return case


def banded(rng, band_sources):
    """Rows in bands of three, each band from its own source, with a noisy right edge."""
    def source(s, x, generator):
        if x >= 960:
            return generator.randint(0, 1023)
        return band_sources[(s // 3) % len(band_sources)](s, x, generator)
    return source


def case_texture(taps):
    case = Case("texture", 303, taps)
    rng = case.rng
    case.prologue(sparse_pdaf(rng), kernel_table(rng, taps), (0x40, 1200, 14, 30))
    bands = [flat(200), grating(0, 6, 400), noise(512, 200), grating(90, 6, 400),
             flat(900), grating(45, 8, 300), uniform_noise(), grating(135, 8, 300)]
    case.mark("stripe 1 (32 rows, bands)")
    case.rows(compose(32, [(1024, banded(rng, bands))], rng))
    case.registers(0x30, 600, 40, 2)
    bands = [grating(90, 4, 500), flat(0), grating(0, 4, 500), flat(1023), noise(300, 250)]
    case.mark("stripe 2 (32 rows, bands)")
    case.rows(compose(32, [(1024, banded(rng, bands))], rng))
    return case


def case_errors(taps):
    case = Case("errors", 404, taps)
    rng = case.rng
    case.prologue(sparse_pdaf(rng), kernel_table(rng, taps), (0x40, 2000, 56, 6))

    # early row flag in row 24
    image = compose(26, rich_segments(rng, 300, 20, texture_sources(rng)), rng)
    case.mark("stripe 1 (24 rows, early row flag in row 24)")
    case.rows(image, 0, 24)
    case.row(image[24], beats=300)
    case.mark("early row flag")
    case.row(image[25], beats=200)
    case.row(image[25], beats=40)

    # a 513th beat without row flag
    case.registers(0x50, 1000, 24, 50)
    image = compose(25, rich_segments(rng, 20, 300, texture_sources(rng)), rng)
    case.mark("stripe 2 (24 rows, 513th beat in row 24)")
    case.rows(image)
    case.mark("513th beat")
    case.row(image[3], beats=80, row_flag=False)
    case.row(image[4], beats=80)

    # packet beat inside a row
    case.registers(0x30, 2500, 62, 18)
    image = compose(25, rich_segments(rng, 250, 15, texture_sources(rng)[::-1]), rng)
    case.mark("stripe 3 (24 rows, packet in row 24)")
    case.rows(image, 0, 24)
    case.row(image[24], beats=200)
    case.mark("packet inside a row")
    case.registers(0x70, 400, 2, 34)
    case.row(image[24], beats=120, row_flag=False)
    case.row(image[0], beats=30)

    # clean stripe with the registers sent inside the row
    case.mark("stripe 4 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 320, 8, texture_sources(rng)), rng))
    return case


def case_packets(taps):
    case = Case("packets", 505, taps)
    rng = case.rng
    case.prologue(sparse_pdaf(rng), kernel_table(rng, taps), (0x40, 1800, 56, 56))
    case.mark("stripe 1 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 300, 12, texture_sources(rng)), rng))

    # register packet right after the last pixel beat, frame flag right after it
    case.registers(0x90, 40000, 48, 42)
    case.mark("stripe 2 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 12, 280, texture_sources(rng)), rng))

    # data beats without header, then a kernel reload at once
    case.send(model.data_beat(rng.randrange(1 << 16)) for _ in range(5))
    case.send([model.header_beat(model.TARGET_KERNEL, 0)])
    for entry in kernel_table(rng, taps, strength=1.5):
        case.send(model.data_beat(entry >> (16 * k)) for k in range(model.KERNEL_BEATS))

    # target 3 takes nothing
    case.send([model.header_beat(model.TARGET_NONE, 0)])
    case.send(model.data_beat(rng.randrange(1 << 16)) for _ in range(40))

    # PDAF reload from word 100, wrapping to 0
    words = model.pack_pdaf(sparse_pdaf(rng))
    case.send([model.header_beat(model.TARGET_PDAF, 100)])
    for address in list(range(100, 128)) + list(range(0, 100)):
        case.send(model.data_beat(words[address] >> (16 * k)) for k in range(model.PDAF_BEATS))

    # kernel word cut short by a register header; index 4 turns DEFECT on at column 1023, 5 and up are ignored
    case.send([model.header_beat(model.TARGET_KERNEL, 7)])
    case.send(model.data_beat(rng.randrange(1 << 16)) for _ in range(9))
    packets = len(case.cycles)
    case.send([model.header_beat(model.TARGET_REGISTERS, 2), model.data_beat(30), model.data_beat(28),
               model.data_beat(0xFFFF), model.data_beat(0x1234)])
    case.send([model.header_beat(model.TARGET_REGISTERS, 0), model.data_beat(0x28), model.data_beat(900)])

    # Bins of 2x2 equal pixels leave column 1023 the only gradient in the last pair's tensor window, so
    # DEFECT at 1023 changes that pair's class, and the blocks under its taps change its output.
    image = compose(25, [(256, uniform_noise())] + rich_segments(rng, 300, 300, texture_sources(rng))[:8] +
                    [(224, grating(60, 12, 400)), (31, blocks(2, 200, 600)), (1, flat(1000))], rng)
    case.mark("stripe 3 (24 rows and part of row 24, DEFECT at column 1023)")
    case.rows(image, 0, 24)
    case.row(image[24], beats=150)
    case.probe("DEFECT 0xFFFF at index 4, off", packets, {"window": (packets, len(case.cycles), None)})

    # frame flag inside a row starts the next stripe at once
    case.mark("stripe 4 (24 rows, frame flag inside a row)")
    case.rows(compose(24, rich_segments(rng, 260, 16, texture_sources(rng)[::-1]), rng))
    return case


def case_reset(taps):
    case = Case("reset", 606, taps)
    rng = case.rng
    case.reset(5, junk=True)
    case.tables(sparse_pdaf(rng), kernel_table(rng, taps))
    case.registers(0x58, 2200, 20, 46)
    case.mark("stripe 1 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 300, 12, texture_sources(rng)), rng))

    # reset in mid-row, frame flag in the first cycle after it
    case.registers(0x20, 500, 36, 10)
    image = compose(19, rich_segments(rng, 14, 300, texture_sources(rng)), rng)
    case.mark("stripe 2 (reset in row 18)")
    case.rows(image, 0, 18)
    case.row(image[18], beats=250)
    case.mark("reset in mid-row")
    case.reset(3, junk=True)
    case.mark("stripe 3 (24 rows, default registers)")
    case.rows(compose(24, rich_segments(rng, 280, 10, texture_sources(rng)[::-1]), rng))

    # reset inside a kernel entry and inside a register packet
    case.send([model.header_beat(model.TARGET_KERNEL, 40)])
    for entry in kernel_table(rng, taps)[:3]:
        case.send(model.data_beat(entry >> (16 * k)) for k in range(model.KERNEL_BEATS))
    case.send(model.data_beat(rng.randrange(1 << 16)) for _ in range(9))
    case.mark("reset inside a kernel entry")
    case.reset(1)
    case.send(model.data_beat(rng.randrange(1 << 16)) for _ in range(8))
    case.send([model.header_beat(model.TARGET_REGISTERS, 0), model.data_beat(0xF0), model.data_beat(9000),
               model.data_beat(4)])
    case.mark("reset inside a register packet")
    case.reset(2)
    case.registers(0x44, 1600, 50, 26)

    # reset in mid-row while beats keep coming
    image = compose(18, rich_segments(rng, 260, 260, texture_sources(rng)), rng)
    case.mark("stripe 4 (reset in row 16)")
    case.rows(image, 0, 16)
    case.row(image[16], beats=100)
    case.mark("reset in mid-traffic")
    case.reset(2, junk=True)
    case.row(image[16], beats=300, row_flag=False)
    case.row(image[17], beats=60)
    case.registers(0x44, 1600, 50, 26)
    case.mark("stripe 5 (24 rows)")
    case.rows(compose(24, rich_segments(rng, 300, 300, texture_sources(rng)), rng))
    return case


def case_flat(taps):
    case = Case("flat", 707, taps)
    rng = case.rng
    case.prologue(dense_pdaf(rng, 0.1), kernel_table(rng, taps, strength=1.5), (0x40, 0, 56, 56))
    for index, level in enumerate((0, 512, 1023)):
        case.registers(0x40, rng.choice((0, 256, 5000)), *phases(rng))
        case.mark(f"stripe {index + 1} (24 rows, flat {level})")
        case.flat_levels.append((len(case.cycles), level))
        case.rows(compose(24, [(1024, flat(level))], rng))
    case.registers(0x40, 1000, *phases(rng))
    case.mark("stripe 4 (24 rows, saturating)")
    case.flat_levels.append((len(case.cycles), None))
    segments = [(256, blocks(1, 0, 1023)), (256, blocks(2, 0, 1023)), (256, uniform_noise()),
                (256, grating(20, 6, 700))]
    case.rows(compose(24, segments, rng))
    return case


def case_pdaf(taps):
    case = Case("pdaf", 808, taps)
    rng = case.rng
    case.prologue(dense_pdaf(rng, 0.35), kernel_table(rng, taps), (0x40, 1500, 56, 56))
    case.mark("stripe 1 (32 rows)")
    case.rows(compose(32, rich_segments(rng, 300, 15, texture_sources(rng)), rng))

    # second dense table, in the cycle after the last pixel beat
    case.send([model.header_beat(model.TARGET_PDAF, 0)])
    for word in model.pack_pdaf(dense_pdaf(rng, 0.6)):
        case.send(model.data_beat(word >> (16 * k)) for k in range(model.PDAF_BEATS))
    case.registers(0x50, 2500, 10, 58)
    case.mark("stripe 2 (24 rows)")
    case.rows(compose(24, [(512, uniform_noise()), (512, noise(512, 120))], rng))
    return case


def case_gaps(taps):
    case = Case("gaps", 909, taps)
    rng = case.rng
    case.prologue(dense_pdaf(rng, 0.2), kernel_table(rng, taps), (0x40, 1500, 56, 56))

    # two idle clocks after every odd beat, beat 511 included
    image = compose(24, rich_segments(rng, 300, 20, texture_sources(rng)), rng)
    case.mark("stripe 1 (24 rows, 2 idle clocks after every odd beat)")
    case.rows(image, pause=lambda s, beat: 2 * (beat % 2))

    # idle clocks after beat 511 alone, 1, 2 or 40 in turn
    case.registers(0x50, 2500, 18, 42)
    image = compose(24, rich_segments(rng, 20, 300, texture_sources(rng)[::-1]), rng)
    case.mark("stripe 2 (24 rows, 1, 2 or 40 idle clocks after beat 511)")
    case.rows(image, pause=lambda s, beat: (1, 2, 40)[s % 3] if beat == 511 else 0)
    return case


def boundary_image(rng, height):
    """Rows whose right end, where a stripe's last pairs lie, is a noisy grating of middling coherence."""
    segments = [(384, grating(rng.uniform(0, 180), 12, 350)), (256, noise(512, 160)),
                (384, noisy_grating(rng.uniform(0, 180), 10, 250, 90))]
    return compose(height, segments, rng)


def pdaf_beats(word):
    return [model.data_beat(word >> (16 * k)) for k in range(model.PDAF_BEATS)]


def case_boundaries(taps):
    case = Case("boundaries", 1010, taps)
    rng = case.rng
    first_table = dense_pdaf(rng, 0.25)
    case.prologue(first_table, kernel_table(rng, taps), (0x08, 16, 56, 56))
    case.mark("stripe 1 (16 rows)")
    case.rows(boundary_image(rng, 16))

    # ratio and floor in the three cycles after the last pixel beat, frame flag in the fourth
    case.send([model.header_beat(model.TARGET_REGISTERS, 0), model.data_beat(0xF8), model.data_beat(0xFFFF)])
    case.handover("stripe 1 to 2, ratio and floor", (0xF8, 0xFFFF, 56, 56))
    case.mark("stripe 2 (16 rows, ratio and floor sent just before)")
    case.rows(boundary_image(rng, 16))

    # thresholds and both phases in one packet, frame flag in the sixth cycle
    case.registers(0x10, 64, 22, 10)
    case.handover("stripe 2 to 3, ratio and floor", (0x10, 64, 56, 56))
    case.handover("stripe 2 to 3, phases", (0xF8, 0xFFFF, 22, 10))
    case.mark("stripe 3 (16 rows, thresholds and phases sent just before)")
    case.rows(boundary_image(rng, 16))

    # one PDAF word, that of stripe row 9, with every flag of its half row turned over
    # Its last data beat comes in the cycle before the frame flag.
    row_phase = 20
    pattern_row = (9 + row_phase) % 64
    case.registers(0x40, 1000, row_phase, 34)
    classes = [0 if flag else rng.randint(1, 3) for flag in first_table[pattern_row][32:]]
    word = sum(flag << (2 * m) for m, flag in enumerate(classes))
    case.send([model.header_beat(model.TARGET_PDAF, 2 * pattern_row + 1)])
    beats = pdaf_beats(word)
    case.send(beats[:-1])
    start = len(case.cycles)
    case.send(beats[-1:])
    case.loss("last data beat of the PDAF word before stripe 4", start, "differ")
    case.mark("stripe 4 (16 rows, PDAF word of row 9 written just before)")
    case.rows(boundary_image(rng, 16))

    # a whole second table, whose last word (pattern row 63) holds stripe row 11
    second_table = dense_pdaf(rng, 0.25)
    case.registers(0x30, 800, 52, 6)
    words = model.pack_pdaf(second_table)
    case.send([model.header_beat(model.TARGET_PDAF, 0)])
    for word in words[:-1]:
        case.send(pdaf_beats(word))
    beats = pdaf_beats(words[-1])
    case.send(beats[:-1])
    start = len(case.cycles)
    case.send(beats[-1:])
    case.loss("last data beat of the table before stripe 5", start, "differ")
    image = boundary_image(rng, 30)
    case.mark("stripe 5 (rows 0 to 20 of 30, second PDAF table written just before)")
    case.rows(image, 0, 21)

    # a packet after complete row 20 ends the stripe; the rows after it are dropped
    start = len(case.cycles)
    case.registers(0x60, 2000, 8, 40)
    case.loss("register packet after row 20 of stripe 5", start, "appear")
    case.mark("rows 21 to 29 of stripe 5, dropped")
    case.rows(image, 21, 30)
    return case


# Step edges and the tensor's bins
STEP_LOW = 200
STEP_HIGH = 800
STEP_HEIGHT = 20
REPORT_COLUMNS = range(488, 516, 2)

# Set by --break: the even step moves to column 501 and no pixel is flagged
BROKEN = {"edges": False}


def step_image(column):
    return [[STEP_LOW if x < column else STEP_HIGH for x in range(model.WIDTH)] for _ in range(STEP_HEIGHT)]


def empty_pdaf():
    return [[0] * 64 for _ in range(64)]


def bin_reach(column):
    """Pair columns whose tensor window holds the bin of this stripe column."""
    anchor = column - column % 2
    return range(anchor - 6, anchor + 8, 2)


def case_edges(taps):
    case = Case("edges", 1111, taps)
    rng = case.rng
    col_phase = 42
    case.prologue(empty_pdaf(), kernel_table(rng, taps), (0x40, 0x100, 56, col_phase))
    for column in (501 if BROKEN["edges"] else 500, 501):
        case.labelled(f"step at column {column}")
        case.rows(step_image(column))

    # flag column 501 on every even row, which puts one flagged pixel in every bin of its bin column
    classes = empty_pdaf()
    if not BROKEN["edges"]:
        for py in range(0, 64, 2):
            classes[py][(501 + col_phase) % 64] = 1
    case.send([model.header_beat(model.TARGET_PDAF, 0)])
    for word in model.pack_pdaf(classes):
        case.send(model.data_beat(word >> (16 * k)) for k in range(model.PDAF_BEATS))
    case.labelled("step at column 501, flagged on even rows")
    case.rows(step_image(501))
    case.contrast(0, 1, bin_reach(501))
    case.contrast(1, 2, bin_reach(501))
    return case


# Defective column
DEFECT_STRIPE_HEIGHT = 16
DEFECT_STEP_HEIGHT = 18
EDGE_ROW_PHASE = 48


def defect_packet(first_index, values):
    return [model.header_beat(model.TARGET_REGISTERS, first_index)] + [model.data_beat(value) for value in values]


def defect_image(rng, height):
    """Noise at both ends, where the columns near the output region's edges lie, and textures between."""
    segments = [(32, uniform_noise())] + rich_segments(rng, 300, 40, texture_sources(rng))[:15]
    segments.append((32, uniform_noise()))
    return compose(height, segments, rng)


def last_bin_image(rng, height):
    """defect_image whose last 32 columns are constant within each bin, but for a step inside the last bin."""
    image = defect_image(rng, height)
    for s in range(height):
        for x in range(model.WIDTH - 32, model.WIDTH):
            image[s][x] = image[s - s % 2][x - x % 2]
    last = height - 2
    level = image[last][model.WIDTH - 2]
    bright = level + 500 if level < 512 else level - 500
    image[last][model.WIDTH - 1] = image[last + 1][model.WIDTH - 1] = bright
    return image


def mark_group(classes, row_phase, col_phase, top, left, flagged):
    """Set the classes of the 4x4 group at stripe row top and column left; flagged lists (row, column) offsets."""
    for i in range(4):
        for j in range(4):
            value = 1 + (i + j) % 3 if (i, j) in flagged else 0
            classes[(top + i + row_phase) % 64][(left + j + col_phase) % 64] = value


def columns_except(skip):
    return [(i, j) for i in range(4) for j in range(4) if j != skip]


def defect_pdaf(rng):
    """Groups of the tap colors around columns 7, 8, 1017, 1018 and 1023; pattern rows 48 to 2 stay clear."""
    classes = empty_pdaf()
    for _ in range(60):
        classes[rng.randrange(3, 48)][rng.randrange(64)] = rng.randint(1, 3)

    # Output row 8 of a 16-row stripe takes G and R taps, which rows 8 to 11 hold at these row phases.
    # column 7, phases 0 and 42: every other pixel of its group flagged
    mark_group(classes, 0, 42, 8, 6, columns_except(1))

    # column 8, phases 16 and 40: one pixel of its group left
    mark_group(classes, 16, 40, 8, 8, [offset for offset in columns_except(0) if offset != (2, 2)])

    # columns 1017 and 1023, phases 32 and 8
    mark_group(classes, 32, 8, 8, 1016, [(0, 0), (1, 1), (2, 3), (3, 2)])
    mark_group(classes, 32, 8, 8, 1020, columns_except(3))
    mark_group(classes, 32, 8, 4, 1020, [(1, 1), (2, 3), (3, 0)])
    mark_group(classes, 32, 8, 12, 1020, [(0, 0), (1, 2)])

    # column 1018, phases 0 and 10
    mark_group(classes, 0, 10, 8, 1018, [(0, 1), (1, 2), (2, 3), (3, 0)])

    # step stripes see no PDAF pixel
    for s in range(DEFECT_STEP_HEIGHT + 1):
        assert not any(classes[(s + EDGE_ROW_PHASE) % 64])
    return classes


def case_defects(taps):
    case = Case("defects", 1313, taps)
    rng = case.rng

    def section(first_index, values, more=()):
        packets = len(case.cycles)
        case.send(defect_packet(first_index, values) + list(more))
        return packets

    def column_stripe(label, column, image, packets):
        start = len(case.cycles)
        case.labelled(label)
        case.rows(image)
        if column == 0:
            case.probe(f"{label}, off", packets, {"window": (start, len(case.cycles), None)}, "same")
            return
        case.probe(f"{label}, off", packets, {"window": (start, len(case.cycles), None)})
        for other in (column - 1, column + 1):
            if other < model.WIDTH:
                case.probe(f"{label}, column {other} instead", packets, {"window": (start, len(case.cycles), other)})

    case.reset(4)
    case.idle(2)
    case.tables(defect_pdaf(rng), kernel_table(rng, taps))

    # index 4 right after the four shadowed registers
    packets = section(0, [0x40, 1000, 0, 42, 0x8007])
    column_stripe("DEFECT 0x8007, column 7", 7, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)

    # new phases and DEFECT right after the last pixel beat, frame flag in the next cycle
    packets = section(2, [16, 40, 0xFC08])
    column_stripe("DEFECT 0xFC08, column 8", 8, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
    case.probe("DEFECT 0xFC08, bits 14:10 read as column bits", packets, {"wide_column": True})
    packets = section(2, [32, 8, 0x83F9])
    column_stripe("DEFECT 0x83F9, column 1017", 1017, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)

    # indexes 5 to 127 written with 0, which would turn DEFECT off
    packets = section(2, [0, 10, 0x83FA] + [0] * 123)
    column_stripe("DEFECT 0x83FA, column 1018", 1018, last_bin_image(rng, DEFECT_STRIPE_HEIGHT), packets)
    case.probe("DEFECT 0x83FA, writes to indexes 5 to 127 reaching DEFECT", packets, {"any_index": True})

    # The packet right after the last pixel beat flags column 1023, which that beat carries.
    last_beat = len(case.cycles) - 1
    case.probe("DEFECT 0x83FA, last pixel beat flagged with the next write's column 1023", packets,
               {"window": (last_beat, last_beat + 1, 1023)})
    packets = section(4, [0xFFFF], defect_packet(2, [32, 8]))
    column_stripe("DEFECT 0xFFFF, column 1023", 1023, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)
    case.probe("DEFECT 0xFFFF, bits 14:10 read as column bits", packets, {"wide_column": True})
    packets = section(2, [0, 22, 0x8000])
    column_stripe("DEFECT 0x8000, column 0", 0, defect_image(rng, DEFECT_STRIPE_HEIGHT), packets)

    # step at column 501 with DEFECT off by a write that keeps the column, then on, then cleared by reset
    step = step_image(501)
    packets = section(0, [0x40, 0x100, EDGE_ROW_PHASE, 42, 0x7DF5])
    case.labelled("step at column 501, DEFECT 0x7DF5")
    case.rows(step, 0, DEFECT_STEP_HEIGHT)
    case.probe("step at column 501, DEFECT 0x7DF5, bit 15 ignored", packets, {"ignore_enable": True})
    enable = 0x7DF5 if BROKEN["edges"] else 0xFDF5
    enabled = section(4, [enable])
    case.labelled(f"step at column 501, DEFECT 0x{enable:04X}")
    case.rows(step, 0, DEFECT_STEP_HEIGHT)
    case.probe(f"step at column 501, DEFECT 0x{enable:04X}, bits 14:10 read as column bits", enabled,
               {"wide_column": True})

    # reset in mid-row with DEFECT on, then a register header in the first cycle after it
    case.mark("reset in mid-row")
    case.row(step[DEFECT_STEP_HEIGHT], beats=400)
    case.reset(3, junk=True)
    packets = section(0, [0x40, 0x100, EDGE_ROW_PHASE, 42], defect_packet(5, [0x81F5] * 123))
    case.labelled("step at column 501, DEFECT after reset")
    case.rows(step, 0, DEFECT_STEP_HEIGHT)
    case.probe("step at column 501 after reset, DEFECT kept through reset", enabled, {"keep_on_reset": True})
    case.probe("step at column 501 after reset, writes to indexes 5 to 127 reaching DEFECT", packets,
               {"any_index": True})

    case.contrast(6, 7, bin_reach(501))
    case.contrast(8, 7, bin_reach(501))
    case.contrast(6, 8, [])
    return case


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "texture": case_texture,
    "errors": case_errors,
    "packets": case_packets,
    "reset": case_reset,
    "flat": case_flat,
    "pdaf": case_pdaf,
    "gaps": case_gaps,
    "boundaries": case_boundaries,
    "edges": case_edges,
    "defects": case_defects,
}


# Strength of the boundary sections

class Recorder(model.Model):
    """Model that keeps the window of every pair still in flight at a watched frame flag."""

    def __init__(self, taps, frame_cycles):
        super().__init__(taps)
        self.windows = {cycle: [] for cycle in frame_cycles}

    def emit(self, stripe, r, c, cycle):
        super().emit(stripe, r, c, cycle)
        for frame_cycle, windows in self.windows.items():
            if frame_cycle - model.LATENCY < cycle < frame_cycle:
                windows.append((stripe, r, c, list(self.kernel), self.pairs[-1][1]))


def reclassed(taps, windows, registers):
    """Count the pairs whose east beat changes when their stripe had these registers."""
    probe = model.Model(taps)
    changed = 0
    for stripe, r, c, kernel, value in windows:
        other = copy.copy(stripe)
        other.registers = registers
        probe.kernel = kernel
        probe.emit(other, r, c, 0)
        changed += probe.pairs[-1][1] != value
    return changed


def check_strength(case, pairs):
    """Fail when a boundary section would pass on a design that gets it wrong."""
    if case.handovers:
        recorder = Recorder(case.taps, [cycle for _, cycle, _ in case.handovers])
        recorder.run(case.cycles)
        for label, cycle, registers in case.handovers:
            windows = recorder.windows[cycle]
            changed = reclassed(case.taps, windows, registers)
            print(f"  {label}: {changed} of the {len(windows)} pairs in flight at cycle {cycle} change "
                  f"if classed with the new registers")
            if not changed:
                raise SystemExit(f"{case.name}: {label}: no pair in flight depends on the registers")
    expected = {(cycle, value) for cycle, value, _ in pairs}
    for label, start, end, kind in case.losses:
        cycles = case.cycles[:start] + [(1, 0)] * (end - start) + case.cycles[end:]
        other = model.Model(case.taps).run(cycles)
        differing = len(expected - {(cycle, value) for cycle, value, _ in other})
        extra = len(other) - len(pairs)
        print(f"  without the {label}: {differing} of {len(pairs)} pairs differ, {extra} more pairs")
        if (kind == "differ" and not differing) or (kind == "appear" and extra <= 0):
            raise SystemExit(f"{case.name}: the {label} changes no pair")


# Classes of labelled stripes

class ClassRecorder(model.Model):
    """Model that keeps the class of every pair by stripe, output row and column."""

    def __init__(self, taps):
        super().__init__(taps)
        self.stripes = {}

    def emit(self, stripe, r, c, cycle):
        super().emit(stripe, r, c, cycle)
        self.stripes.setdefault(stripe, {})[(r, c)] = self.pairs[-1][2] // 8


def class_name(value):
    return f"o{value // 2}h{value % 2}"


def column_span(columns):
    columns = sorted(columns)
    if not columns:
        return "no column"
    if columns == list(range(columns[0], columns[-1] + 1, 2)):
        return f"columns {columns[0]} to {columns[-1]}"
    return "columns " + ", ".join(str(c) for c in columns)


def class_report(case):
    """Lines of the class report, and the contrasts of the case that are absent."""
    recorder = ClassRecorder(case.taps)
    recorder.run(case.cycles)
    stripes = list(recorder.stripes.values())
    if len(stripes) != len(case.stripe_labels):
        raise SystemExit(f"{case.name}: {len(stripes)} stripes emit pairs, {len(case.stripe_labels)} are named")
    header = f"{'stripe':<44} {'row':>3}  " + " ".join(f"{c:>4}" for c in REPORT_COLUMNS)
    lines = [f"// Generated by {GENERATOR}; do not edit.",
             "// Class oNhM (orientation N, coherence M) of each pair, by stripe, output row and pair column",
             header]
    for index, (label, classes) in enumerate(zip(case.stripe_labels, stripes)):
        for r in sorted({r for r, _ in classes}):
            cells = " ".join(class_name(classes[(r, c)]) for c in REPORT_COLUMNS)
            lines.append(f"{f'{index + 1}: {label}':<44} {r:>3}  {cells}")

    failures = []
    for first, second, expected in case.contrasts:
        before = stripes[first]
        after = stripes[second]
        rows = sorted({r for r, _ in before})
        differing = {r: sorted(c for (row, c) in before if row == r and before[(r, c)] != after.get((r, c)))
                     for r in rows}
        matching = [r for r in rows if differing[r] == expected]
        spans = sorted({column_span(columns) for columns in differing.values()})
        lines.append(f"// stripe {second + 1} against stripe {first + 1}: classes differ at {' or '.join(spans)}, "
                     f"{column_span(expected)} expected, in {len(matching)} of {len(rows)} output rows")
        if len(matching) != len(rows) or not rows:
            failures.append(f"stripe {second + 1} against stripe {first + 1} differs at {' or '.join(spans)}, "
                            f"not at {column_span(expected)}")
    return lines, failures


def check_classes(case, directory):
    """Print and write the class report of a case with labelled stripes."""
    if not case.stripe_labels:
        return
    lines, failures = class_report(case)
    for line in lines[2:]:
        print(f"  {line.lstrip('/ ')}")
    if failures:
        for failure in failures:
            print(f"FAIL  {case.name}: {failure}")
        raise SystemExit(1)
    (directory / f"{case.name}.classes.txt").write_text("\n".join(lines) + "\n")


# Strength of the DEFECT sections

class DefectProbe(model.Model):
    """Reference model with one DEFECT rule changed, started from a copy of the reference's state."""

    def __init__(self, state, rule):
        self.__dict__.update(state)
        for name in ("pdaf", "kernel", "shadow"):
            setattr(self, name, list(state[name]))
        self.pairs = []
        self.rule = rule

    def reset(self):
        defect = self.defect
        super().reset()
        if self.rule.get("keep_on_reset"):
            self.defect = defect

    def write_register(self, index, value):
        if self.rule.get("any_index") and index > model.DEFECT:
            index = model.DEFECT
        if self.rule.get("wide_column") and index == model.DEFECT:
            self.defect = value
            return
        super().write_register(index, value)

    def defective_column(self, cycle):
        window = self.rule.get("window")
        if window and window[0] <= cycle < window[1]:
            return window[2]
        if self.rule.get("ignore_enable"):
            return self.defect & 0x7FFF
        if self.rule.get("wide_column"):
            return self.defect & 0x7FFF if self.defect & model.DEFECT_ENABLE else None
        return super().defective_column(cycle)


def snapshots(case, cycles):
    """State of the reference model after each of these cycles, each a packet beat."""
    reference = model.Model(case.taps)
    states = {}
    for index, (rst_n, word) in enumerate(case.cycles):
        reference.step(rst_n, word)
        if index in cycles:
            assert word & model.PACKET and reference.stripe is None
            state = dict(reference.__dict__)
            for name in ("pdaf", "kernel", "shadow"):
                state[name] = list(state[name])
            states[index] = state
    return states


def check_defects(case, pairs):
    """Fail when a DEFECT section would pass on a block that gets its rule wrong."""
    if not case.probes:
        return
    states = snapshots(case, {start for _, start, _, _, _ in case.probes})
    expected = [(cycle, value) for cycle, value, _ in pairs]
    for label, start, end, rule, kind in case.probes:
        probe = DefectProbe(states[start], rule)
        probe.run(case.cycles[start + 1:end])
        reference = {pair for pair in expected if start <= pair[0] < end}
        other = {(cycle, value) for cycle, value, _ in probe.pairs}
        differing = len(reference - other) + max(0, len(other) - len(reference))
        print(f"  {label}: {differing} of {len(reference)} pairs differ")
        if (kind == "differ") != (differing > 0):
            raise SystemExit(f"{case.name}: {label}: {differing} pairs differ, "
                             f"{'some' if kind == 'differ' else 'none'} expected")


# Output

def write_case(directory, case, pairs):
    header = f"// Generated by {GENERATOR}; do not edit."
    lines = [header, f"{len(case.cycles):08x}"]
    lines += [f"{(rst_n << 24) | word:08x}" for rst_n, word in case.cycles]
    (directory / f"{case.name}.in.hex").write_text("\n".join(lines) + "\n")
    lines = [header, f"{len(pairs):014x}"]
    lines += [f"{(cycle << 24) | value:014x}" for cycle, value, _ in pairs]
    (directory / f"{case.name}.out.hex").write_text("\n".join(lines) + "\n")


def class_histogram(pairs):
    counts = Counter(entry // 8 for _, _, entry in pairs)
    cells = [f"o{c // 2}h{c % 2}:{counts.get(c, 0)}" for c in range(16)]
    return " ".join(cells)


def check_flat(case, pairs):
    """Fail when a flat stripe gives anything but its level."""
    spans = case.flat_levels + [(len(case.cycles), None)]
    for (start, level), (end, _) in zip(spans, spans[1:]):
        if level is None:
            continue
        values = set()
        for cycle, value, _ in pairs:
            if start <= cycle < end:
                values.update((value & 0x3FF, (value >> 10) & 0x3FF))
        if values != {level}:
            raise SystemExit(f"flat {level} gives {sorted(values)[:8]}")
        print(f"  flat {level}: every output is {level}")


def saturation(pairs):
    low = high = 0
    for _, value, _ in pairs:
        for pixel in (value & 0x3FF, (value >> 10) & 0x3FF):
            low += pixel == 0
            high += pixel == 1023
    return low, high


def main():
    parser = argparse.ArgumentParser(description="write the stripe cases")
    parser.add_argument("--out", default="tests/cases", help="case directory")
    parser.add_argument("--taps", type=int, default=model.TAPS_DEFAULT, help="taps per output pixel")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="move the step at column 500 to 501 and flag no pixel, so that the class checks must fail")
    arguments = parser.parse_args()
    BROKEN["edges"] = arguments.broken
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)

    covered = set()
    total = 0
    for name, build in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        print(f"case {name}")
        case = build(arguments.taps)
        case.idle(TAIL_IDLE)
        if len(case.cycles) > CASE_LIMIT:
            raise SystemExit(f"case {name} has {len(case.cycles)} cycles, above {CASE_LIMIT}")
        pairs = model.Model(arguments.taps).run(case.cycles)
        for label, cycle in case.marks.items():
            print(f"  cycle {cycle:6d}: {label}")
        check_flat(case, pairs)
        check_strength(case, pairs)
        check_classes(case, directory)
        check_defects(case, pairs)
        low, high = saturation(pairs)
        print(f"  classes {class_histogram(pairs)}")
        print(f"  saturated pixels: {low} at 0, {high} at 1023")
        entries = {entry for _, _, entry in pairs}
        print(f"  {len(case.cycles)} cycles, {len(pairs)} pairs, {len(entries)} of 128 kernel entries")
        covered.update(entries)
        total += len(case.cycles)
        write_case(directory, case, pairs)

    missing = sorted(set(range(model.KERNEL_ENTRIES)) - covered)
    print(f"{total} cycles in all; {len(covered)} of 128 kernel entries used"
          + (f", missing {missing}" if missing else ""))
    if total > TOTAL_LIMIT:
        raise SystemExit(f"{total} cycles in all, above {TOTAL_LIMIT}")


if __name__ == "__main__":
    main()
