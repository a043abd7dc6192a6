"""Scaled block inter prediction"""

import numpy as np

from .filters import filter_table
from .position import round2, scaled_start, scaled_step

BLOCK = 8
TAPS = 8
INTER_ROUND0 = 3
INTER_ROUND1 = 11
SAMPLE_MAX = 255


def intermediate_rows(start_y, step_y):
    """Intermediate rows that the vertical filter reads, the count the engine computes."""
    return (((start_y & 1023) + (BLOCK - 1) * step_y) >> 10) + TAPS


def av1_intermediate_height(step_y):
    """intermediateHeight of the AV1 process for an 8x8 block, at least intermediate_rows."""
    return (((BLOCK - 1) * step_y + (1 << 10) - 1) >> 10) + TAPS


def _filter_block(fetch, start_x, start_y, step_x, step_y, filter_x, filter_y, row_count):
    # Run both passes of the AV1 specification, section 7.11.3.4, with Subpel_Filters
    # index filter_x for the horizontal pass and filter_y for the vertical pass.
    outputs = np.arange(BLOCK, dtype=np.int64)
    taps = np.arange(TAPS, dtype=np.int64)

    # Filter the reference rows horizontally
    positions = start_x + step_x * outputs
    horizontal = filter_table(filter_x)[(positions >> 6) & 15]
    columns = (positions >> 10)[:, None] - 3 + taps[None, :]
    rows = (start_y >> 10) - 3 + np.arange(row_count, dtype=np.int64)
    samples = fetch(rows[:, None, None], columns[None, :, :]).astype(np.int64)
    intermediate = round2(np.sum(samples * horizontal[None, :, :], axis=2), INTER_ROUND0)

    # Filter the intermediate rows vertically
    positions = (start_y & 1023) + step_y * outputs
    vertical = filter_table(filter_y)[(positions >> 6) & 15]
    source_rows = (positions >> 10)[:, None] + taps[None, :]
    sums = np.einsum("rt,rtc->rc", vertical, intermediate[source_rows])
    prediction = round2(sums, INTER_ROUND1)

    # Clip as Clip1 does for a single reference, AV1 specification, section 7.11.3.1
    return np.clip(prediction, 0, SAMPLE_MAX)


def predict(reference, start_x, start_y, step_x, step_y, filter_x, filter_y, row_count=None):
    """8x8 prediction at (start_x, start_y) in 1/1024 sample, reads clamped to the frame."""
    frame = np.asarray(reference)
    last_row = frame.shape[0] - 1
    last_column = frame.shape[1] - 1

    def fetch(rows, columns):
        return frame[np.clip(rows, 0, last_row), np.clip(columns, 0, last_column)]

    if row_count is None:
        row_count = intermediate_rows(start_y, step_y)
    return _filter_block(fetch, start_x, start_y, step_x, step_y, filter_x, filter_y, row_count)


def predict_from_slot(window, start_x, start_y, step_x, step_y, filter_x, filter_y):
    """8x8 prediction from a filled window slot at slot-relative starts (start - 1024 * origin)."""
    slot = np.asarray(window)

    # Reject any read outside the filled area because the engine never clamps
    def fetch(rows, columns):
        if rows.min() < 0 or rows.max() >= slot.shape[0]:
            raise IndexError(f"rows {rows.min()} to {rows.max()} outside the {slot.shape[0]} filled rows")
        if columns.min() < 0 or columns.max() >= slot.shape[1]:
            raise IndexError(f"columns {columns.min()} to {columns.max()} outside the {slot.shape[1]} filled columns")
        return slot[rows, columns]

    row_count = intermediate_rows(start_y, step_y)
    return _filter_block(fetch, start_x, start_y, step_x, step_y, filter_x, filter_y, row_count)


def predict_block(reference, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x, filter_y):
    """8x8 prediction of the block at (blk_x, blk_y) for a vector in eighth samples."""
    start_x = scaled_start(blk_x, mv_x, x_scale)
    start_y = scaled_start(blk_y, mv_y, y_scale)
    return predict(reference, start_x, start_y, scaled_step(x_scale), scaled_step(y_scale), filter_x, filter_y)
