#!/usr/bin/env python3
"""Writes the testbench's cases: source frames, frame settings and the
expected output of each frame, as 64-bit words for $readmemh.

Image layout (word addresses):

    0         magic "FIECASE1", surface count, frame count
    16 + 4i   surface i: base, stride in bytes, width | height << 16 (pixels), data word
    64 + 8f   frame f: surface A | surface B << 8, output base, output stride,
              (W - 1) | (H - 1) << 16, phase, threshold, expected data word
    256       records of each surface in raster order, then expected pixels

Run from the project root: python3 tests/cases/generate.py
"""

import functools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fie_model as model  # noqa: E402

MAGIC = 0x4649_4543_4153_4531
SURFACE_TABLE = 16
FRAME_TABLE = 64
DATA_START = 256
MAX_SURFACES = 12
MAX_FRAMES = 24
IMAGE_WORDS = 1 << 16
REGION = model.REGION


@functools.lru_cache(maxsize=None)
def motions_to(target, scale):
    return [m for m in range(-256, 256) if model.move(m, scale) == target]


def motion_for(rng, target, scale):
    """A motion component whose scaled move is exactly target, if any."""
    fits = motions_to(target, scale)
    return rng.choice(fits) if fits else 0


@functools.lru_cache(maxsize=None)
def rounding_motions(scale):
    """Motions that land exactly half way between two pixels at this scale."""
    return [m for m in range(-256, 256) if (m * scale) % 1024 == 512]


def random_color(rng):
    if rng.random() < 0.1:
        return rng.choice([0, 0x3FFF_FFFF])
    return rng.getrandbits(30)


class Pattern:
    """Chooses the records of a pair of source frames, 8 x 8 blocks at a time.

    Each block is of one kind: scatter (any motion and depth, leaves holes),
    still (no motion, depth of B near that of A around the threshold), tie
    (small exact moves and few depths, so equal-depth splats collide),
    rounding (motions on a half-pixel tie), converge (every splat of the
    block aims at one point) or smooth (one vector with little noise).
    """

    KINDS = ("scatter", "still", "tie", "rounding", "converge", "smooth")

    def __init__(self, rng, phase, threshold, weights=None):
        self.rng = rng
        self.scales = (phase, 256 - phase)
        self.threshold = threshold
        self.weights = weights or {kind: 1 for kind in self.KINDS}

    def records(self, columns, rows):
        width = columns * REGION
        height = rows * REGION
        frames = ([0] * (width * height), [0] * (width * height))
        kinds = list(self.weights)
        for block_y in range(0, height, 8):
            for block_x in range(0, width, 8):
                kind = self.rng.choices(kinds, [self.weights[k] for k in kinds])[0]
                self.block(kind, frames, width, block_x, block_y)
        return frames

    def block(self, kind, frames, width, block_x, block_y):
        rng = self.rng
        base_depth = rng.randrange(0, 0x10000)
        vector = [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(2)]
        point = (block_x + rng.randint(-4, 11), block_y + rng.randint(-4, 11))
        for y in range(block_y, block_y + 8):
            for x in range(block_x, block_x + 8):
                depth_a = None
                for source in (0, 1):
                    scale = self.scales[source]
                    if kind == "scatter":
                        motion = (rng.randint(-256, 255), rng.randint(-256, 255))
                        depth = rng.randrange(0, 0x10000)
                    elif kind == "still":
                        motion = (0, 0)
                        if source == 0:
                            depth = rng.randrange(0, 0x10000)
                        else:
                            gap = self.threshold + rng.choice([0, 1])
                            delta = rng.choice([0, 1, -1, gap, -gap, rng.randint(-600, 600)])
                            depth = min(0xFFFF, max(0, depth_a + delta))
                    elif kind == "tie":
                        motion = (motion_for(rng, rng.randint(-2, 2), scale),
                                  motion_for(rng, rng.randint(-2, 2), scale))
                        depth = (base_depth & 0xFFF0) + rng.choice([0, 0, 0, 1])
                    elif kind == "rounding":
                        ties = rounding_motions(scale) or [rng.randint(-256, 255)]
                        motion = (rng.choice(ties), rng.choice(ties))
                        depth = rng.randrange(0, 0x10000)
                    elif kind == "converge":
                        motion = (motion_for(rng, max(-8, min(8, point[1] - y)), scale),
                                  motion_for(rng, max(-8, min(8, point[0] - x)), scale))
                        depth = base_depth ^ rng.getrandbits(6)
                    else:
                        move_y, move_x = vector[source]
                        motion = (motion_for(rng, move_y, scale) + rng.randint(-2, 2),
                                  motion_for(rng, move_x, scale) + rng.randint(-2, 2))
                        motion = tuple(max(-256, min(255, m)) for m in motion)
                        depth = (base_depth + 4 * (x - block_x) + rng.randint(0, 3)) & 0xFFFF
                    if source == 0:
                        depth_a = depth
                    frames[source][y * width + x] = model.pack(motion[0], motion[1], depth,
                                                               random_color(rng))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.surfaces = []
        self.frames = []
        self.expected = []

    def surface(self, records, columns, rows, base, stride):
        assert base % 64 == 0 and stride % 64 == 0 and stride >= columns * REGION * 8
        assert base + rows * REGION * stride <= 1 << 40
        self.surfaces.append(dict(records=records, columns=columns, rows=rows,
                                  base=base, stride=stride))
        return len(self.surfaces) - 1

    def pair(self, columns, rows, phase, threshold, base_a, base_b, stride, weights=None,
             records=None):
        if records is None:
            records = Pattern(self.rng, phase, threshold, weights).records(columns, rows)
        surface_a = self.surface(records[0], columns, rows, base_a, stride)
        surface_b = self.surface(records[1], columns, rows, base_b, stride)
        return surface_a, surface_b

    def frame(self, surface_a, surface_b, phase, threshold, output_base, output_stride):
        a = self.surfaces[surface_a]
        b = self.surfaces[surface_b]
        columns, rows = a["columns"], a["rows"]
        assert (b["columns"], b["rows"], b["stride"]) == (columns, rows, a["stride"])
        assert output_base % 64 == 0 and output_stride % 64 == 0
        assert output_stride >= columns * REGION * 4
        assert output_base + rows * REGION * output_stride <= 1 << 40
        pixels = model.interpolate(a["records"], b["records"], columns, rows, phase, threshold)
        self.frames.append(dict(surface_a=surface_a, surface_b=surface_b, phase=phase,
                                threshold=threshold, output_base=output_base,
                                output_stride=output_stride, columns=columns, rows=rows))
        self.expected.append(pixels)
        return len(self.frames) - 1

    def check_ranges(self):
        spans = [(s["base"], s["base"] + s["rows"] * REGION * s["stride"]) for s in self.surfaces]
        outputs = {(f["output_base"], f["output_base"] + f["rows"] * REGION * f["output_stride"])
                   for f in self.frames}
        spans = sorted(spans + list(outputs))
        for (_, end), (start, _) in zip(spans, spans[1:]):
            assert end <= start, f"{self.name}: address ranges overlap"

    def write(self, folder):
        assert len(self.surfaces) <= MAX_SURFACES and len(self.frames) <= MAX_FRAMES
        self.check_ranges()
        header = {0: MAGIC, 1: len(self.surfaces), 2: len(self.frames)}
        data = []
        position = DATA_START
        for index, surface in enumerate(self.surfaces):
            entry = SURFACE_TABLE + 4 * index
            width = surface["columns"] * REGION
            height = surface["rows"] * REGION
            header[entry] = surface["base"]
            header[entry + 1] = surface["stride"]
            header[entry + 2] = width | height << 16
            header[entry + 3] = position
            data.append((f"surface {index}", surface["records"], 16))
            position += len(surface["records"])
        for index, (frame, pixels) in enumerate(zip(self.frames, self.expected)):
            entry = FRAME_TABLE + 8 * index
            header[entry] = frame["surface_a"] | frame["surface_b"] << 8
            header[entry + 1] = frame["output_base"]
            header[entry + 2] = frame["output_stride"]
            header[entry + 3] = (frame["columns"] - 1) | (frame["rows"] - 1) << 16
            header[entry + 4] = frame["phase"]
            header[entry + 5] = frame["threshold"]
            header[entry + 6] = position
            data.append((f"expected output of frame {index}", pixels, 8))
            position += len(pixels)
        assert position <= IMAGE_WORDS, f"{self.name}: {position} words"

        lines = ["// Generated by tests/cases/generate.py from the reference model; do not edit.",
                 f"// case {self.name}"]
        for title, start, end in (("counts", 0, 3),
                                  ("surfaces", SURFACE_TABLE, SURFACE_TABLE + 4 * len(self.surfaces)),
                                  ("frames", FRAME_TABLE, FRAME_TABLE + 8 * len(self.frames))):
            lines.append(f"// {title}")
            lines.append(f"@{start:x}")
            lines.extend(f"{header.get(address, 0):016x}" for address in range(start, end))
        position = DATA_START
        for title, words, digits in data:
            lines.append(f"// {title}")
            lines.append(f"@{position:x}")
            lines.extend(f"{word:0{digits}x}" for word in words)
            position += len(words)
        with open(os.path.join(folder, f"{self.name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def output_stride_for(columns, extra=0):
    return columns * REGION * 4 + 64 * extra


def source_stride_for(columns, extra=0):
    return columns * REGION * 8 + 64 * extra


def workload():
    case = Case("workload", 1)
    weights = dict(smooth=6, scatter=1, still=1, tie=1, rounding=1, converge=1)
    a, b = case.pair(5, 4, 128, 256, 0x01_0000_0000, 0x01_0010_0000, source_stride_for(5, 1),
                     weights)
    case.frame(a, b, 128, 256, 0x01_0020_0000, output_stride_for(5, 1))
    return case


def random_case(seed):
    case = Case(f"random_{seed}", 100 + seed)
    rng = case.rng
    sizes = [(1, 1), (2, 1), (1, 2), (3, 1), (2, 2), (4, 1), (1, 3), (3, 2)]
    phases = [0, 255, 128, 1, 64, 192, rng.randint(2, 254)]
    thresholds = [0, 0xFFFF, rng.randint(1, 500), rng.randint(1, 40)]
    rng.shuffle(phases)
    window = rng.randrange(1, 1 << 12) << 28
    for index in range(4):
        columns, rows = rng.choice(sizes)
        phase = phases[index]
        threshold = thresholds[index]
        stride = source_stride_for(columns, rng.randint(0, 3))
        bases = [window + (3 * index + k) * 0x10_0000 + 64 * rng.randint(0, 1000)
                 for k in range(3)]
        a, b = case.pair(columns, rows, phase, threshold, bases[0], bases[1], stride)
        case.frame(a, b, phase, threshold, bases[2], output_stride_for(columns, rng.randint(0, 3)))
    return case


def borders():
    # Frame A ends its first two rows just below 4 GB, and the output frame
    # ends at the top of the 40-bit space, to exercise the high address bits.
    case = Case("borders", 3)
    weights = dict(scatter=3, converge=2, smooth=2, still=1, tie=1, rounding=1)
    records = Pattern(case.rng, 96, 300, weights).records(64, 1)
    a = case.surface(records[0], 64, 1, 0x0F_FFFF_C000, 8192)
    b = case.surface(records[1], 64, 1, 0x20_0000_0000, 8192)
    case.frame(a, b, 96, 300, 0xFF_FFFF_0000, 4096)
    return case


def narrow():
    case = Case("narrow", 4)
    for index, (columns, rows, phase, threshold) in enumerate(
            [(1, 3, 160, 20), (2, 2, 32, 0), (3, 2, 224, 1000)]):
        base = 0x02_0000_0000 + index * 0x100_0000
        a, b = case.pair(columns, rows, phase, threshold, base, base + 0x10_0000,
                         source_stride_for(columns, index))
        case.frame(a, b, phase, threshold, base + 0x20_0000, output_stride_for(columns, 1))
    return case


def earliest():
    # Every splat moves by (+8, +8), so each region's first read cycles hit
    # tile 0's pixels 0 to 3 of the next region while the previous region
    # drains. Depth falls along x in the first frame and rises in the
    # second, so a store entry that is not cleared in time shows either way.
    case = Case("earliest", 5)
    rng = case.rng
    width, height = 3 * REGION, 2 * REGION
    for index, slope in enumerate((-40, 40)):
        frames = []
        for _source in range(2):
            records = []
            for y in range(height):
                for x in range(width):
                    depth = 0x8000 + slope * x + rng.randint(0, 30)
                    motion = (rng.randint(60, 255), rng.randint(60, 255))
                    records.append(model.pack(motion[0], motion[1], depth, random_color(rng)))
            frames.append(records)
        base = 0x03_0000_0000 + index * 0x100_0000
        a, b = case.pair(3, 2, 128, 64, base, base + 0x10_0000, source_stride_for(3),
                         records=frames)
        case.frame(a, b, 128, 64, base + 0x20_0000, output_stride_for(3))
    return case


def commit():
    case = Case("commit", 6)
    a, b = case.pair(2, 1, 128, 100, 0x04_0000_0000, 0x04_0001_0000, source_stride_for(2))
    case.frame(a, b, 128, 100, 0x04_0002_0000, output_stride_for(2))
    a, b = case.pair(2, 1, 64, 100, 0x05_0000_0000, 0x05_0001_0000, source_stride_for(2, 2))
    case.frame(a, b, 64, 100, 0x05_0002_0000, output_stride_for(2, 1))
    return case


def resets():
    # Frames 1 and 2 differ only in phase, so the frame that follows a reset
    # during a commit tells which of the two settings the design holds.
    case = Case("resets", 7)
    a, b = case.pair(2, 2, 100, 50, 0x06_0000_0000, 0x06_0001_0000, source_stride_for(2, 1))
    case.frame(a, b, 100, 50, 0x06_0002_0000, output_stride_for(2))
    a, b = case.pair(1, 1, 40, 50, 0x07_0000_0000, 0x07_0001_0000, source_stride_for(1))
    old = case.frame(a, b, 40, 50, 0x07_0002_0000, output_stride_for(1))
    new = case.frame(a, b, 200, 50, 0x07_0002_0000, output_stride_for(1))
    assert case.expected[old] != case.expected[new]
    return case


def errors():
    case = Case("errors", 8)
    a, b = case.pair(2, 1, 128, 30, 0x08_0000_0000, 0x08_0001_0000, source_stride_for(2))
    first = case.frame(a, b, 128, 30, 0x08_0002_0000, output_stride_for(2))
    second = case.frame(a, b, 50, 30, 0x08_0002_0000, output_stride_for(2))
    assert case.expected[first] != case.expected[second]
    return case


def starts():
    case = Case("starts", 9)
    a, b = case.pair(1, 2, 90, 10, 0x09_0000_0000, 0x09_0001_0000, source_stride_for(1))
    case.frame(a, b, 90, 10, 0x09_0002_0000, output_stride_for(1))
    return case


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    for case in (workload(), random_case(1), random_case(2), borders(), narrow(), earliest(),
                 commit(), resets(), errors(), starts()):
        case.write(folder)


if __name__ == "__main__":
    main()
