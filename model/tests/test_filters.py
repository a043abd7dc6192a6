"""Interpolation filter tables"""

import numpy as np
import pytest

from fme_model import SUBPEL_FILTERS, filter_table, filter_taps


def test_table_shape():
    table = np.array(SUBPEL_FILTERS)
    assert table.shape == (3, 16, 8)


@pytest.mark.parametrize("filter_type", [0, 1, 2])
def test_every_phase_sums_to_128(filter_type):
    for phase, taps in enumerate(SUBPEL_FILTERS[filter_type]):
        assert sum(taps) == 128, f"filter {filter_type} phase {phase} sums to {sum(taps)}"


@pytest.mark.parametrize("filter_type", [0, 1, 2])
def test_phase_zero_is_identity(filter_type):
    assert SUBPEL_FILTERS[filter_type][0] == (0, 0, 0, 128, 0, 0, 0, 0)


@pytest.mark.parametrize("filter_type", [0, 1, 2])
def test_phases_mirror(filter_type):
    # Check that phase k is phase 16 - k read backwards
    table = SUBPEL_FILTERS[filter_type]
    for phase in range(1, 16):
        assert table[phase] == tuple(reversed(table[16 - phase])), f"filter {filter_type} phase {phase}"


def test_known_entries():
    assert filter_taps(0, 8) == (0, 2, -14, 76, 76, -14, 2, 0)
    assert filter_taps(1, 8) == (0, -2, 14, 52, 52, 14, -2, 0)
    assert filter_taps(2, 8) == (-4, 12, -24, 80, 80, -24, 12, -4)


def test_reserved_code_selects_regular():
    assert np.array_equal(filter_table(3), filter_table(0))


def test_bad_code_raises():
    with pytest.raises(ValueError):
        filter_table(4)
