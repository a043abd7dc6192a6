#!/usr/bin/env python3
"""Datapath test inputs: window slots, source sets and candidates with expected costs"""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fme_model import hadamard_cost, intermediate_rows, predict_from_slot  # noqa: E402

SLOTS = 4
SLOT_ROWS = 32
SLOT_COLUMNS = 64

# Steps in 1/1024 sample: 2:1, 4:3 (x_scale 21845), 1:1, 1:2, 1:16
STEPS = (2048, 1365, 1024, 512, 64)


def random_candidate(rng, step_x, step_y):
    # Keep every read inside rows 0..31 and columns 0..63 of the slot
    low = 3 * 1024
    high_x = (SLOT_COLUMNS - 4) * 1024 - 7 * step_x
    start_x = int(rng.integers(low, high_x))
    while True:
        start_y = int(rng.integers(low, (SLOT_ROWS - 3) * 1024))
        if (start_y >> 10) - 3 + intermediate_rows(start_y, step_y) <= SLOT_ROWS:
            return start_x, start_y


def candidate_word(fields):
    start_x, start_y, step_x, step_y, filter_x, filter_y, slot, source_set, ident, wait, cost = fields
    word = 0
    for value, width in (
        (start_x, 26),
        (start_y, 26),
        (step_x, 12),
        (step_y, 12),
        (filter_x, 2),
        (filter_y, 2),
        (slot, 2),
        (source_set, 1),
        (ident, 4),
        (wait, 1),
        (cost, 16),
    ):
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=96)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Fill the slots with noise over a gradient so that costs vary
    window = rng.integers(0, 256, size=(SLOTS, SLOT_ROWS, SLOT_COLUMNS), dtype=np.int64)
    window[1] = np.clip(window[1] // 4 + np.arange(SLOT_COLUMNS)[None, :] * 3, 0, 255)
    window[2] = np.where(rng.random((SLOT_ROWS, SLOT_COLUMNS)) < 0.5, 0, 255)
    window = window.astype(np.uint8)
    sources = rng.integers(0, 256, size=(2, 8, 8), dtype=np.int64)

    with open(arguments.out / "window.hex", "w") as handle:
        for slot in range(SLOTS):
            for row in range(SLOT_ROWS):
                for word in range(8):
                    samples = window[slot, row, 8 * word:8 * word + 8]
                    handle.write(f"{int.from_bytes(samples.tobytes(), 'little'):016x}\n")

    with open(arguments.out / "source.hex", "w") as handle:
        for block in sources:
            handle.write(f"{int.from_bytes(block.astype(np.uint8).tobytes(), 'little'):0128x}\n")

    # Mix runs of back-to-back candidates with candidates that wait for the previous cost
    rows = []
    for index in range(arguments.count):
        phase = index // 12
        step_x = STEPS[phase % len(STEPS)] if phase % 4 != 3 else int(rng.choice(STEPS))
        step_y = STEPS[phase % len(STEPS)] if phase % 4 != 3 else int(rng.choice(STEPS))
        start_x, start_y = random_candidate(rng, step_x, step_y)
        filter_x = int(rng.integers(0, 4))
        filter_y = int(rng.integers(0, 4))
        slot = int(rng.integers(0, SLOTS))
        source_set = int(rng.integers(0, 2))
        wait = 1 if index % 4 == 0 else 0
        prediction = predict_from_slot(window[slot], start_x, start_y, step_x, step_y, filter_x, filter_y)
        cost = hadamard_cost(sources[source_set], prediction)
        rows.append((start_x, start_y, step_x, step_y, filter_x, filter_y, slot, source_set, index % 12, wait, cost))

    with open(arguments.out / "candidates.hex", "w") as handle:
        for fields in rows:
            handle.write(f"{candidate_word(fields):032x}\n")

    print(f"gen_datapath: {len(rows)} candidates, costs {min(r[-1] for r in rows)} to {max(r[-1] for r in rows)}")
    print(f"gen_datapath: 2:1 fetch cycles per candidate at 4 lanes {math.ceil(176 / 4)}")


if __name__ == "__main__":
    main()
