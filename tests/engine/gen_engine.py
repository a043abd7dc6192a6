#!/usr/bin/env python3
"""Engine partition test inputs: blocks with their window, source and expected result"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fme_model import fill_slot, footprint, integer_cost, refine, source_bits  # noqa: E402

REFERENCE_SIZE = 192
EDGE_REFERENCE_SIZE = 8191
SLOT_ROWS = 32
STALL_UNIT = 64

# Scale factors: 2:1, 4:3, 1:1, 1:16
SCALES = (32768, 21845, 16384, 1024)

# Scales for the mixes, with the y scales that give 9 and 20 or 21 rows
MIX_SCALES = (32768, 29818, 24576, 21845, 16384, 8192, 4096, 2988, 1024)


def header_word(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


class Cases:
    """Blocks of one case set, each in its own slot in turn"""

    def __init__(self, rng, reference):
        self.rng = rng
        self.reference = reference
        self.blocks = []
        self.windows = []
        self.sources = []

    def add(self, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x=None, filter_y=None, stall=0):
        rng = self.rng
        filter_x = int(rng.integers(0, 4)) if filter_x is None else filter_x
        filter_y = int(rng.integers(0, 4)) if filter_y is None else filter_y
        tag = len(self.blocks)
        slot = len(self.blocks) % 4
        place = footprint(blk_x, blk_y, mv_x, mv_y, x_scale, y_scale)
        assert place.rows <= SLOT_ROWS and place.words <= 8, place
        window = np.zeros((SLOT_ROWS, 64), dtype=np.uint8)
        window[:place.rows, :8 * place.words] = fill_slot(self.reference, place)
        source = rng.integers(0, 256, size=(8, 8)).astype(np.uint8)
        arguments = (self.reference, source, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x, filter_y)
        cost = integer_cost(*arguments)
        result = refine(*arguments, cost)

        # The origins keep their low 14 bits, as the top's window fill sends them
        header = header_word((
            (tag, 16), (blk_x, 13), (blk_y, 13), (mv_x, 12), (mv_y, 12),
            (filter_x, 2), (filter_y, 2), (cost, 16), (x_scale, 16), (y_scale, 16),
            (slot, 2), (place.origin_x, 14), (place.origin_y, 14),
        ))
        expected = header_word(((tag, 16), (result[0], 15), (result[1], 15), (result[2], 16)))
        self.blocks.append((stall, place.rows, expected, header))
        self.windows.append(window)
        self.sources.append(source)

    def add_random(self, x_scale, y_scale, stall=0):
        rng = self.rng
        width = max(8, (REFERENCE_SIZE << 14) // x_scale)
        height = max(8, (REFERENCE_SIZE << 14) // y_scale)
        blk_x = 8 * int(rng.integers(0, width // 8))
        blk_y = 8 * int(rng.integers(0, height // 8))
        self.add(blk_x, blk_y, int(rng.integers(-6, 7)), int(rng.integers(-6, 7)), x_scale, y_scale, stall=stall)

    def write(self, out):
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "blocks.hex", "w") as handle:
            for stall, rows, expected, header in self.blocks:
                handle.write(f"{(stall << 216) | (rows << 210) | (expected << 148) | header:056x}\n")
        with open(out / "windows.hex", "w") as handle:
            for window in self.windows:
                for row in range(SLOT_ROWS):
                    for word in range(8):
                        handle.write(f"{int.from_bytes(window[row, 8 * word:8 * word + 8].tobytes(), 'little'):016x}\n")
        with open(out / "sources.hex", "w") as handle:
            for source in self.sources:
                handle.write(f"{source_bits(source):0128x}\n")


def smooth_reference(rng, size):
    # Smooth the reference a little so that the descent moves
    noise = rng.integers(0, 256, size=(size + 2, size + 2))
    return ((noise[:-2, :-2] + 2 * noise[1:-1, 1:-1] + noise[2:, 2:]) // 4).astype(np.uint8)


def large_reference(rng, size):
    # Draw bytes directly, because a smoothed frame of this size needs gigabytes
    return rng.integers(0, 256, size=(size, size), dtype=np.uint8)


def scale_groups(cases, count):
    """count blocks at each of SCALES in turn, both axes alike"""
    for scale in SCALES:
        for _ in range(count):
            cases.add_random(scale, scale)


def far_edges(cases, count):
    """Footprints beyond sample 8191, so that the header origins wrap"""
    rng = cases.rng
    cases.add(8176, 4000, 2047, 0, 16384, 16384, 2, 2)
    cases.add(4088, 4088, 2047, 2047, 32768, 32768, 2, 2)
    cases.add(4000, 8176, 0, 2047, 16384, 16384)
    cases.add(8184, 8184, 2047, 2047, 16384, 32768)
    cases.add(0, 0, -2047, -2047, 32768, 32768)
    for _ in range(count - 5):
        x_scale = int(rng.choice(MIX_SCALES))
        y_scale = int(rng.choice(MIX_SCALES))
        blk_x = 8 * int(rng.integers(0, 1024))
        blk_y = 8 * int(rng.integers(0, 1024))
        cases.add(blk_x, blk_y, int(rng.integers(-2047, 2048)), int(rng.integers(-2047, 2048)), x_scale, y_scale)


def scale_mixes(cases, count):
    """Per-axis scales, fetch-paced blocks off 2:1 and changes of scale"""
    rng = cases.rng
    cases.add(800, 800, 0, 0, 16384, 32768)
    sequences = (
        [(16384, 32768)] * 4,
        [(16384, 2988), (16384, 29818), (16384, 29818)],
        [(1024, 1024), (32768, 32768), (32768, 32768), (32768, 32768)],
        [(16384, 16384), (32768, 32768), (32768, 32768)],
        [(32768, 16384), (16384, 32768), (32768, 32768)],
    )
    for sequence in sequences:
        for x_scale, y_scale in sequence:
            cases.add_random(x_scale, y_scale)
    while len(cases.blocks) < count:
        x_scale = int(rng.choice(MIX_SCALES)) if rng.random() < 0.7 else int(rng.integers(1024, 32769))
        y_scale = int(rng.choice(MIX_SCALES)) if rng.random() < 0.7 else int(rng.integers(1024, 32769))
        for _ in range(int(rng.integers(1, 4))):
            if len(cases.blocks) < count:
                cases.add_random(x_scale, y_scale)


def result_stalls(cases, count):
    """Result port held off for 64 to 8,000 cycles after every other block"""
    rng = cases.rng
    scales = [(32768, 32768), (16384, 16384), (1024, 1024), (16384, 32768)]
    while len(cases.blocks) < count:
        if len(scales) > 0:
            x_scale, y_scale = scales.pop(0)
        else:
            x_scale, y_scale = (int(rng.choice(MIX_SCALES)) for _ in range(2))
        for _ in range(4):
            if len(cases.blocks) < count:
                stall = int(rng.integers(1, 126)) if len(cases.blocks) % 2 == 0 else 0
                cases.add_random(x_scale, y_scale, stall)


CASE_SETS = {
    "scales": (scale_groups, smooth_reference, REFERENCE_SIZE),
    "edges": (far_edges, large_reference, EDGE_REFERENCE_SIZE),
    "mixes": (scale_mixes, smooth_reference, REFERENCE_SIZE),
    "stalls": (result_stalls, smooth_reference, REFERENCE_SIZE),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--set", choices=CASE_SETS, default="scales")
    parser.add_argument("--blocks", type=int, default=8, help="blocks for each scale, or in the whole set")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    build, make_reference, reference_size = CASE_SETS[arguments.set]
    cases = Cases(rng, make_reference(rng, reference_size))
    print(f"gen_engine: building the {arguments.set} set")
    build(cases, arguments.blocks)
    cases.write(arguments.out)
    stalls = sum(1 for block in cases.blocks if block[0])
    print(f"gen_engine: {len(cases.blocks)} blocks in the {arguments.set} set, {stalls} with a result stall")


if __name__ == "__main__":
    main()
