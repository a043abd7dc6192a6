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
SLOT_ROWS = 32

# Scale factors: 2:1, 4:3, 1:1, 1:16
SCALES = (32768, 21845, 16384, 1024)


def header_word(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--blocks", type=int, default=8, help="blocks for each scale")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Smooth the reference a little so that the descent moves
    noise = rng.integers(0, 256, size=(REFERENCE_SIZE + 2, REFERENCE_SIZE + 2))
    reference = ((noise[:-2, :-2] + 2 * noise[1:-1, 1:-1] + noise[2:, 2:]) // 4).astype(np.uint8)

    headers = []
    windows = []
    sources = []
    for scale_index, scale in enumerate(SCALES):
        frame_size = (REFERENCE_SIZE << 14) // scale
        for block in range(arguments.blocks):
            tag = (scale_index << 8) | block
            blk_x = 8 * int(rng.integers(0, max(1, frame_size // 8)))
            blk_y = 8 * int(rng.integers(0, max(1, frame_size // 8)))
            mv_x = int(rng.integers(-6, 7))
            mv_y = int(rng.integers(-6, 7))
            filter_x = int(rng.integers(0, 4))
            filter_y = int(rng.integers(0, 4))
            slot = len(headers) % 4
            place = footprint(blk_x, blk_y, mv_x, mv_y, scale, scale)
            assert place.rows <= SLOT_ROWS and place.words <= 8, place
            window = np.zeros((SLOT_ROWS, 64), dtype=np.uint8)
            window[:place.rows, :8 * place.words] = fill_slot(reference, place)
            source = rng.integers(0, 256, size=(8, 8)).astype(np.uint8)
            cost = integer_cost(reference, source, blk_x, blk_y, mv_x, mv_y, scale, scale, filter_x, filter_y)
            result = refine(reference, source, blk_x, blk_y, mv_x, mv_y, scale, scale, filter_x, filter_y, cost)
            header = header_word((
                (tag, 16), (blk_x, 13), (blk_y, 13), (mv_x, 12), (mv_y, 12),
                (filter_x, 2), (filter_y, 2), (cost, 16), (scale, 16), (scale, 16),
                (slot, 2), (place.origin_x, 14), (place.origin_y, 14),
            ))
            expected = header_word(((tag, 16), (result[0], 15), (result[1], 15), (result[2], 16)))
            headers.append((header, expected, place.rows))
            windows.append(window)
            sources.append(source)

    with open(arguments.out / "blocks.hex", "w") as handle:
        for header, expected, rows in headers:
            handle.write(f"{(rows << 210) | (expected << 148) | header:056x}\n")
    with open(arguments.out / "windows.hex", "w") as handle:
        for window in windows:
            for row in range(SLOT_ROWS):
                for word in range(8):
                    handle.write(f"{int.from_bytes(window[row, 8 * word:8 * word + 8].tobytes(), 'little'):016x}\n")
    with open(arguments.out / "sources.hex", "w") as handle:
        for source in sources:
            handle.write(f"{source_bits(source):0128x}\n")
    print(f"gen_engine: {len(headers)} blocks at scales {', '.join(str(s) for s in SCALES)}")


if __name__ == "__main__":
    main()
