"""Scaled reference positions"""

REF_SCALE_SHIFT = 14
SUBPEL_BITS = 4
SCALE_SUBPEL_BITS = 10
SCALE_MIN = 1024
SCALE_MAX = 32768


def round2(value, shift):
    """Round2 of the AV1 specification, section 4.7 (works on numpy arrays too)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def round2_signed(value, shift):
    """Round2Signed of the AV1 specification, section 4.7 (halves away from zero)."""
    if value >= 0:
        return round2(value, shift)
    return -round2(-value, shift)


def scale_factor(ref_size, frame_size):
    """x_scale or y_scale as the SCALE register holds it, from reference and frame sizes."""
    # Check the ratio limits of the AV1 specification, section 7.11.3.3
    if not (2 * frame_size >= ref_size and frame_size <= 16 * ref_size):
        raise ValueError(f"reference size {ref_size} is outside 1/16 to 2 times frame size {frame_size}")
    return ((ref_size << REF_SCALE_SHIFT) + frame_size // 2) // frame_size


def scaled_step(scale):
    """Step between adjacent predicted samples in 1/1024 sample (xStep, yStep)."""
    return round2_signed(scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)


def scaled_start(position, mv_eighths, scale):
    """Start position in 1/1024 sample of the reference (startX, startY) for one axis."""
    # AV1 specification, section 7.11.3.3, luma (no subsampling)
    half_sample = 1 << (SUBPEL_BITS - 1)
    origin = (position << SUBPEL_BITS) + 2 * mv_eighths + half_sample
    base = origin * scale - (half_sample << REF_SCALE_SHIFT)
    offset = (1 << (SCALE_SUBPEL_BITS - SUBPEL_BITS)) // 2
    return round2_signed(base, REF_SCALE_SHIFT + SUBPEL_BITS - SCALE_SUBPEL_BITS) + offset
