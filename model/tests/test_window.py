"""Window footprint, slot fill and banks"""

import numpy as np
import pytest

from fme_model import (
    bank_address,
    fill_slot,
    footprint,
    predict_block,
    predict_from_slot,
    scale_factor,
    scaled_start,
    scaled_step,
    slot_writes,
    source_bits,
)

# Reference and frame widths for 2:1, 4:3, 1:1 and 1:16
RATIOS = {"2:1": (192, 96), "4:3": (128, 96), "1:1": (96, 96), "1:16": (16, 256)}
OFFSETS = [(-7, -7), (7, 7), (-7, 7), (7, -7), (0, 0)]


def slot_prediction(reference, blk_x, blk_y, mv_x, mv_y, offset, x_scale, y_scale, filter_x, filter_y):
    place = footprint(blk_x, blk_y, mv_x, mv_y, x_scale, y_scale)
    window = fill_slot(reference, place)
    start_x = scaled_start(blk_x, 8 * mv_x + offset[0], x_scale) - 1024 * place.origin_x
    start_y = scaled_start(blk_y, 8 * mv_y + offset[1], y_scale) - 1024 * place.origin_y
    return predict_from_slot(window, start_x, start_y, scaled_step(x_scale), scaled_step(y_scale), filter_x, filter_y)


def blocks(rng, frame_size):
    # Take random blocks, then blocks whose window hangs over each frame edge
    limit = frame_size // 8
    for _ in range(6):
        yield int(rng.integers(0, limit)) * 8, int(rng.integers(0, limit)) * 8, int(rng.integers(-12, 12)), int(rng.integers(-12, 12))
    last = (limit - 1) * 8
    yield 0, 0, -2, -3
    yield last, last, 3, 2
    yield 0, last, -40, 60
    yield last, 0, 500, -500


@pytest.mark.parametrize("ratio", sorted(RATIOS))
def test_slot_prediction_matches_frame(ratio):
    ref_size, frame_size = RATIOS[ratio]
    scale = scale_factor(ref_size, frame_size)
    rng = np.random.default_rng(41)
    reference = rng.integers(0, 256, size=(ref_size, ref_size), dtype=np.uint8)
    checked = 0
    for blk_x, blk_y, mv_x, mv_y in blocks(rng, frame_size):
        filter_x, filter_y = (int(value) for value in rng.integers(0, 4, size=2))
        offsets = OFFSETS + [tuple(int(value) for value in rng.integers(-7, 8, size=2)) for _ in range(3)]
        for offset in offsets:
            expected = predict_block(reference, blk_x, blk_y, 8 * mv_x + offset[0], 8 * mv_y + offset[1], scale, scale, filter_x, filter_y)
            actual = slot_prediction(reference, blk_x, blk_y, mv_x, mv_y, offset, scale, scale, filter_x, filter_y)
            assert np.array_equal(actual, expected), (ratio, blk_x, blk_y, mv_x, mv_y, offset)
            checked += 1
    print(f"{ratio}: {checked} slot predictions match")


def test_mixed_scales_match_frame():
    rng = np.random.default_rng(42)
    reference = rng.integers(0, 256, size=(100, 140), dtype=np.uint8)
    for _ in range(40):
        x_scale, y_scale = (int(value) for value in rng.integers(1024, 32769, size=2))
        blk_x, blk_y = (int(value) * 8 for value in rng.integers(0, 12, size=2))
        mv_x, mv_y = (int(value) for value in rng.integers(-30, 30, size=2))
        offset = tuple(int(value) for value in rng.integers(-7, 8, size=2))
        expected = predict_block(reference, blk_x, blk_y, 8 * mv_x + offset[0], 8 * mv_y + offset[1], x_scale, y_scale, 1, 2)
        actual = slot_prediction(reference, blk_x, blk_y, mv_x, mv_y, offset, x_scale, y_scale, 1, 2)
        assert np.array_equal(actual, expected)


def test_slot_rejects_reads_outside_fill():
    rng = np.random.default_rng(43)
    reference = rng.integers(0, 256, size=(64, 64), dtype=np.uint8)
    place = footprint(16, 16, 0, 0, 32768, 32768)
    window = fill_slot(reference, place)
    start_x = scaled_start(16, 24, 32768) - 1024 * place.origin_x
    start_y = scaled_start(16, 0, 32768) - 1024 * place.origin_y
    with pytest.raises(IndexError):
        predict_from_slot(window, start_x, start_y, 2048, 2048, 0, 0)


def test_footprint_limits_at_every_scale():
    rng = np.random.default_rng(44)
    largest_words = largest_rows = 0
    y_scales = rng.permutation(np.arange(1024, 32769))
    for x_scale, y_scale in zip(range(1024, 32769), y_scales):
        for _ in range(3):
            blk_x, blk_y = (int(value) * 8 for value in rng.integers(0, 1024, size=2))
            mv_x, mv_y = (int(value) for value in rng.integers(-2048, 2048, size=2))
            place = footprint(blk_x, blk_y, mv_x, mv_y, x_scale, int(y_scale))
            assert place.origin_x % 8 == 0 and 0 <= place.left - place.origin_x < 8
            assert place.words <= 8 and place.rows <= 32, place
            largest_words = max(largest_words, place.words)
            largest_rows = max(largest_rows, place.rows)
    print(f"largest footprint: {largest_words} words, {largest_rows} rows")


def test_footprint_of_negative_left_edge():
    place = footprint(0, 0, -1, -1, 16384, 16384)
    assert (place.left, place.right, place.origin_x, place.words) == (-5, 10, -8, 3)
    assert (place.top, place.bottom, place.origin_y, place.rows) == (-5, 10, -5, 16)


def test_fill_replicates_edges():
    reference = np.arange(12 * 20, dtype=np.uint8).reshape(12, 20)
    place = footprint(0, 0, -1, -1, 16384, 16384)
    window = fill_slot(reference, place)
    assert window.shape == (place.rows, 8 * place.words)
    assert np.all(window[:6, :9] == reference[0, 0])
    assert window[6, 9] == reference[1, 1]
    assert window[-1, -1] == reference[10, 15]


def test_bank_mapping():
    seen = set()
    for slot in range(4):
        for row in range(32):
            banks = [bank_address(slot, row, word)[0] for word in range(8)]
            assert sorted(banks) == list(range(8))
            for word in range(8):
                bank, address = bank_address(slot, row, word)
                assert address == 32 * slot + row
                seen.add((bank, address))
    assert len(seen) == 1024
    assert bank_address(0, 0, 0) == (0, 0)
    assert bank_address(1, 1, 0) == (4, 33)
    assert bank_address(3, 31, 7) == (3, 127)


def test_port_packing():
    window = np.arange(2 * 16, dtype=np.uint8).reshape(2, 16)
    writes = slot_writes(window)
    assert writes[0] == (0, 0, 0x0706050403020100)
    assert writes[3] == (1, 1, 0x1F1E1D1C1B1A1918)
    source = np.arange(64, dtype=np.uint8).reshape(8, 8)
    bits = source_bits(source)
    assert (bits >> (64 * 5 + 8 * 3)) & 0xFF == 43
    assert bits >> 504 == 63
