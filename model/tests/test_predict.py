"""Block inter prediction"""

import numpy as np
import pytest

from fme_model import (
    SUBPEL_FILTERS,
    av1_intermediate_height,
    intermediate_rows,
    predict,
    predict_block,
    scaled_start,
    scaled_step,
)

SCALES = [32768, 21845, 16384, 1024, 24000, 9000]


def spec_prediction(reference, start_x, start_y, step_x, step_y, filter_x, filter_y, clip=True):
    """Straight transcription of the block inter prediction loops for w = h = 8."""
    last_y = len(reference) - 1
    last_x = len(reference[0]) - 1
    horizontal = SUBPEL_FILTERS[0 if filter_x == 3 else filter_x]
    vertical = SUBPEL_FILTERS[0 if filter_y == 3 else filter_y]
    height = (((8 - 1) * step_y + (1 << 10) - 1) >> 10) + 8
    intermediate = [[0] * 8 for _ in range(height)]
    for r in range(height):
        for c in range(8):
            p = start_x + step_x * c
            s = 0
            for t in range(8):
                row = min(max((start_y >> 10) + r - 3, 0), last_y)
                column = min(max((p >> 10) + t - 3, 0), last_x)
                s += horizontal[(p >> 6) & 15][t] * int(reference[row][column])
            intermediate[r][c] = (s + 4) >> 3
    prediction = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            p = (start_y & 1023) + step_y * r
            s = 0
            for t in range(8):
                s += vertical[(p >> 6) & 15][t] * intermediate[(p >> 10) + t][c]
            value = (s + 1024) >> 11
            prediction[r][c] = min(max(value, 0), 255) if clip else value
    return np.array(prediction)


def random_case(rng, scale_x, scale_y, width=96, height=80):
    reference = rng.integers(0, 256, size=(height, width), dtype=np.uint8)
    frame_width = max(8, (width * 16384 // scale_x) // 8 * 8)
    frame_height = max(8, (height * 16384 // scale_y) // 8 * 8)
    blk_x = int(rng.integers(0, frame_width // 8)) * 8
    blk_y = int(rng.integers(0, frame_height // 8)) * 8
    mv_x = int(rng.integers(-120, 120))
    mv_y = int(rng.integers(-120, 120))
    return reference, blk_x, blk_y, mv_x, mv_y


def test_matches_spec_loops():
    rng = np.random.default_rng(11)
    cases = 0
    for scale_x in SCALES:
        for scale_y in (32768, 16384, 1024, scale_x):
            reference, blk_x, blk_y, mv_x, mv_y = random_case(rng, scale_x, scale_y)
            filter_x, filter_y = (int(code) for code in rng.integers(0, 4, size=2))
            start_x = scaled_start(blk_x, mv_x, scale_x)
            start_y = scaled_start(blk_y, mv_y, scale_y)
            step_x, step_y = scaled_step(scale_x), scaled_step(scale_y)
            expected = spec_prediction(reference, start_x, start_y, step_x, step_y, filter_x, filter_y)
            model = predict(reference, start_x, start_y, step_x, step_y, filter_x, filter_y)
            assert np.array_equal(model, expected), (scale_x, scale_y, blk_x, blk_y, mv_x, mv_y, filter_x, filter_y)
            cases += 1
    print(f"{cases} predictions match the specification loops")


def test_engine_rows_give_full_prediction():
    rng = np.random.default_rng(12)
    reference = rng.integers(0, 256, size=(64, 64), dtype=np.uint8)
    for _ in range(300):
        scale_y = int(rng.integers(1024, 32769))
        start_x = int(rng.integers(-4000, 70000))
        start_y = int(rng.integers(-4000, 70000))
        step_x, step_y = scaled_step(int(rng.integers(1024, 32769))), scaled_step(scale_y)
        filters = tuple(int(code) for code in rng.integers(0, 3, size=2))
        rows = intermediate_rows(start_y, step_y)
        assert rows <= av1_intermediate_height(step_y)
        engine = predict(reference, start_x, start_y, step_x, step_y, *filters)
        full = predict(reference, start_x, start_y, step_x, step_y, *filters, row_count=av1_intermediate_height(step_y))
        assert np.array_equal(engine, full)

        # Show that the last engine row is needed
        with pytest.raises(IndexError):
            predict(reference, start_x, start_y, step_x, step_y, *filters, row_count=rows - 1)


def test_intermediate_rows_at_2_to_1():
    assert max(intermediate_rows(fraction, 2048) for fraction in range(1024)) == 22
    assert max(intermediate_rows(fraction, 1024) for fraction in range(1024)) == 15


@pytest.mark.parametrize("filter_type", [0, 1, 2])
def test_flat_frame_predicts_flat(filter_type):
    reference = np.full((40, 40), 77, dtype=np.uint8)
    for mv in range(-9, 10):
        prediction = predict_block(reference, 8, 16, mv, 3 * mv, 21845, 30000, filter_type, filter_type)
        assert np.all(prediction == 77)


def test_half_sample_of_ramp():
    # Regular phase 8 on a ramp 2x gives 2x + 1 exactly at 1:1
    reference = np.tile(2 * np.arange(64, dtype=np.uint8), (32, 1))
    prediction = predict_block(reference, 16, 8, 4, 0, 16384, 16384, 0, 0)
    assert np.array_equal(prediction, np.tile(2 * np.arange(16, 24) + 1, (8, 1)))


def test_whole_sample_copy():
    rng = np.random.default_rng(13)
    reference = rng.integers(0, 256, size=(48, 48), dtype=np.uint8)
    prediction = predict_block(reference, 16, 8, 8 * 3, 8 * -2, 16384, 16384, 2, 1)
    assert np.array_equal(prediction, reference[6:14, 19:27])


def test_clip_to_sample_range():
    # A sharp edge overshoots before Clip1
    reference = np.zeros((32, 32), dtype=np.uint8)
    reference[:, 12:] = 255
    start_x = scaled_start(8, 4, 16384)
    start_y = scaled_start(8, 0, 16384)
    raw = spec_prediction(reference, start_x, start_y, 1024, 1024, 2, 0, clip=False)
    assert raw.max() > 255 and raw.min() < 0
    model = predict(reference, start_x, start_y, 1024, 1024, 2, 0)
    assert np.array_equal(model, np.clip(raw, 0, 255))


def test_edge_replication():
    # A block far outside the frame sees only the corner sample
    rng = np.random.default_rng(14)
    reference = rng.integers(0, 256, size=(24, 40), dtype=np.uint8)
    prediction = predict_block(reference, 0, 0, -8 * 200, -8 * 300, 16384, 16384, 0, 0)
    assert np.all(prediction == reference[0, 0])
    prediction = predict_block(reference, 0, 0, 8 * 500, 8 * 500, 32768, 32768, 1, 2)
    assert np.all(prediction == reference[-1, -1])
