"""Sub-sample descent"""

import numpy as np
import pytest

from fme_model import descend, hadamard_cost, integer_cost, predict_block, refine


def test_bowl_known_answer():
    # Minimum at (+5, -3), with a tie at the last step that keeps the first point
    visited = []

    def bowl(x, y):
        visited.append((x, y))
        return (x - 5) ** 2 + (y + 3) ** 2

    assert descend(0, 0, bowl(0, 0), bowl) == (5, -2, 1)
    assert visited[1:] == [
        (-4, 0), (4, 0), (0, -4), (0, 4),
        (2, 0), (6, 0), (4, -2), (4, 2),
        (3, -2), (5, -2), (4, -3), (4, -1),
    ]


def test_equal_costs_keep_centre():
    visited = []

    def flat(x, y):
        visited.append((x, y))
        return 100

    assert descend(80, -16, 100, flat) == (80, -16, 100)
    assert len(visited) == 12
    assert visited[:4] == [(76, -16), (84, -16), (80, -20), (80, -12)]


def test_first_of_equal_points_wins():
    costs = {(-4, 0): 50, (4, 0): 50, (0, -4): 60, (0, 4): 50}
    assert descend(0, 0, 90, lambda x, y: costs.get((x, y), 99)) == (-4, 0, 50)


def test_points_stay_within_seven():
    visited = []

    def falling(x, y):
        visited.append((x, y))
        return 1000 - x - y

    assert descend(0, 0, 1000, falling) == (7, 0, 993)
    assert max(max(abs(x), abs(y)) for x, y in visited) == 7


def smooth_reference(rng, height, width):
    noise = rng.integers(0, 256, size=(height + 8, width + 8)).astype(float)
    kernel = np.ones(5) / 5
    for axis in (0, 1):
        noise = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, noise)
    return np.clip(noise[4:-4, 4:-4] * 2 - 128, 0, 255).astype(np.uint8)


# Leave out 1:16, where four eighths of the current frame move less than one phase
@pytest.mark.parametrize("scale", [32768, 21845, 16384, 4096])
@pytest.mark.parametrize("offset", [(0, 0), (-4, 0), (4, 0), (0, -4), (0, 4)])
def test_finds_planted_offset(scale, offset):
    rng = np.random.default_rng(31)
    reference = smooth_reference(rng, 96, 96)
    blk_x, blk_y, mv_x, mv_y = 16, 24, 2, -1
    source = predict_block(reference, blk_x, blk_y, 8 * mv_x + offset[0], 8 * mv_y + offset[1], scale, scale, 0, 1)
    cost = integer_cost(reference, source, blk_x, blk_y, mv_x, mv_y, scale, scale, 0, 1)
    assert (cost == 0) == (offset == (0, 0))
    result = refine(reference, source, blk_x, blk_y, mv_x, mv_y, scale, scale, 0, 1, cost)
    assert result == (8 * mv_x + offset[0], 8 * mv_y + offset[1], 0)


def test_result_cost_is_cost_of_result_vector():
    rng = np.random.default_rng(32)
    moved = 0
    for _ in range(12):
        reference = smooth_reference(rng, 64, 64)
        source = rng.integers(0, 256, size=(8, 8))
        scale_x, scale_y = (int(value) for value in rng.integers(1024, 32769, size=2))
        filter_x, filter_y = (int(value) for value in rng.integers(0, 4, size=2))
        mv_x, mv_y = (int(value) for value in rng.integers(-6, 6, size=2))
        cost = integer_cost(reference, source, 8, 16, mv_x, mv_y, scale_x, scale_y, filter_x, filter_y)
        trace = []
        result = refine(reference, source, 8, 16, mv_x, mv_y, scale_x, scale_y, filter_x, filter_y, cost, trace)
        assert len(trace) == 12
        assert result[2] <= cost
        if result[:2] != (8 * mv_x, 8 * mv_y):
            moved += 1
            prediction = predict_block(reference, 8, 16, result[0], result[1], scale_x, scale_y, filter_x, filter_y)
            assert hadamard_cost(source, prediction) == result[2]
            assert result[2] == min(point[2] for point in trace)
    assert moved > 0
