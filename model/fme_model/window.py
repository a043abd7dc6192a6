"""Window slot footprint and layout"""

from typing import NamedTuple

import numpy as np

from .position import scaled_start, scaled_step

SLOTS = 4
SLOT_ROWS = 32
ROW_WORDS = 8
WORD_SAMPLES = 8
BANKS = 8
MAX_OFFSET = 7


class Footprint(NamedTuple):
    """Reference samples that a block's descent can read, and where the slot places them."""

    left: int
    right: int
    top: int
    bottom: int
    origin_x: int
    origin_y: int
    words: int
    rows: int


def _span(position, mv, scale):
    # Cover the taps of every offset from -7 to +7 eighth samples
    first = scaled_start(position, 8 * mv - MAX_OFFSET, scale) >> 10
    last = (scaled_start(position, 8 * mv + MAX_OFFSET, scale) + 7 * scaled_step(scale)) >> 10
    return first - 3, last + 4


def footprint(blk_x, blk_y, mv_x, mv_y, x_scale, y_scale):
    """Footprint of a block at the integer vector (mv_x, mv_y) in whole samples."""
    left, right = _span(blk_x, mv_x, x_scale)
    top, bottom = _span(blk_y, mv_y, y_scale)
    origin_x = left & ~(WORD_SAMPLES - 1)
    words = ((right - origin_x) >> 3) + 1
    rows = bottom - top + 1
    return Footprint(left, right, top, bottom, origin_x, top, words, rows)


def fill_slot(reference, place):
    """Slot content (rows x 8 * words samples) with reads clamped to the frame edges."""
    frame = np.asarray(reference)
    rows = np.clip(place.origin_y + np.arange(place.rows), 0, frame.shape[0] - 1)
    columns = np.clip(place.origin_x + np.arange(WORD_SAMPLES * place.words), 0, frame.shape[1] - 1)
    return frame[rows[:, None], columns[None, :]].astype(np.uint8)


def slot_writes(window):
    """Window writes (win_row, win_word, win_data) for slot content, leftmost sample in bits 7:0."""
    slot = np.asarray(window, dtype=np.uint8)
    writes = []
    for row in range(slot.shape[0]):
        for word in range(slot.shape[1] // WORD_SAMPLES):
            samples = slot[row, WORD_SAMPLES * word:WORD_SAMPLES * (word + 1)]
            writes.append((row, word, int.from_bytes(samples.tobytes(), "little")))
    return writes


def source_bits(source):
    """cand_src value of an 8x8 source block, sample (r, c) in bits [64r + 8c +: 8]."""
    return int.from_bytes(np.asarray(source, dtype=np.uint8).tobytes(), "little")


def bank_address(slot, row, word):
    """Bank and bank address that hold word `word` of row `row` of slot `slot`."""
    return (word + 4 * (row % 2)) % BANKS, SLOT_ROWS * slot + row
