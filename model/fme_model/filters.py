"""AV1 interpolation filters"""

import numpy as np

REGULAR = 0
SMOOTH = 1
SHARP = 2
RESERVED = 3

# Subpel_Filters rows 0 to 2 of the AV1 Bitstream & Decoding Process
# Specification, section 7.11.3.4, one row of eight taps for each 1/16 phase.
# The 4-tap rows (4 and 5) apply only to blocks of width or height 4 and the
# bilinear row (3) is never selected, because filter code 3 maps to regular.
SUBPEL_FILTERS = (
    # Regular
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (0, 2, -6, 126, 8, -2, 0, 0),
        (0, 2, -10, 122, 18, -4, 0, 0),
        (0, 2, -12, 116, 28, -8, 2, 0),
        (0, 2, -14, 110, 38, -10, 2, 0),
        (0, 2, -14, 102, 48, -12, 2, 0),
        (0, 2, -16, 94, 58, -12, 2, 0),
        (0, 2, -14, 84, 66, -12, 2, 0),
        (0, 2, -14, 76, 76, -14, 2, 0),
        (0, 2, -12, 66, 84, -14, 2, 0),
        (0, 2, -12, 58, 94, -16, 2, 0),
        (0, 2, -12, 48, 102, -14, 2, 0),
        (0, 2, -10, 38, 110, -14, 2, 0),
        (0, 2, -8, 28, 116, -12, 2, 0),
        (0, 0, -4, 18, 122, -10, 2, 0),
        (0, 0, -2, 8, 126, -6, 2, 0),
    ),
    # Smooth
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (0, 2, 28, 62, 34, 2, 0, 0),
        (0, 0, 26, 62, 36, 4, 0, 0),
        (0, 0, 22, 62, 40, 4, 0, 0),
        (0, 0, 20, 60, 42, 6, 0, 0),
        (0, 0, 18, 58, 44, 8, 0, 0),
        (0, 0, 16, 56, 46, 10, 0, 0),
        (0, -2, 16, 54, 48, 12, 0, 0),
        (0, -2, 14, 52, 52, 14, -2, 0),
        (0, 0, 12, 48, 54, 16, -2, 0),
        (0, 0, 10, 46, 56, 16, 0, 0),
        (0, 0, 8, 44, 58, 18, 0, 0),
        (0, 0, 6, 42, 60, 20, 0, 0),
        (0, 0, 4, 40, 62, 22, 0, 0),
        (0, 0, 4, 36, 62, 26, 0, 0),
        (0, 0, 2, 34, 62, 28, 2, 0),
    ),
    # Sharp
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (-2, 2, -6, 126, 8, -2, 2, 0),
        (-2, 6, -12, 124, 16, -6, 4, -2),
        (-2, 8, -18, 120, 26, -10, 6, -2),
        (-4, 10, -22, 116, 38, -14, 6, -2),
        (-4, 10, -22, 108, 48, -18, 8, -2),
        (-4, 10, -24, 100, 60, -20, 8, -2),
        (-4, 10, -24, 90, 70, -22, 10, -2),
        (-4, 12, -24, 80, 80, -24, 12, -4),
        (-2, 10, -22, 70, 90, -24, 10, -4),
        (-2, 8, -20, 60, 100, -24, 10, -4),
        (-2, 8, -18, 48, 108, -22, 10, -4),
        (-2, 6, -14, 38, 116, -22, 10, -4),
        (-2, 6, -10, 26, 120, -18, 8, -2),
        (-2, 4, -6, 16, 124, -12, 6, -2),
        (0, 2, -2, 8, 126, -6, 2, -2),
    ),
)


def filter_table(filter_type):
    """16 x 8 taps for a filter code (0 regular, 1 smooth, 2 sharp, 3 regular)."""
    if filter_type not in (REGULAR, SMOOTH, SHARP, RESERVED):
        raise ValueError(f"filter code {filter_type} is not 0 to 3")
    if filter_type == RESERVED:
        filter_type = REGULAR
    return np.array(SUBPEL_FILTERS[filter_type], dtype=np.int64)


def filter_taps(filter_type, phase):
    """Eight taps of a filter code at a 1/16 sample phase."""
    return tuple(int(tap) for tap in filter_table(filter_type)[phase & 15])
