"""Reference tile memory image"""

import numpy as np
import pytest

from fme_model import load_frame, store_frame, tile_address


@pytest.mark.parametrize("width, height", [(32, 8), (100, 37), (257, 64), (8, 1)])
def test_round_trip(width, height):
    rng = np.random.default_rng(51)
    frame = rng.integers(0, 256, size=(height, width), dtype=np.uint8)
    pitch = 256 * (-(-width // 32) + 1)
    memory = store_frame(frame, 0x1000, pitch, pad=0xA5)
    assert len(memory) == 0x1000 + -(-height // 8) * pitch
    assert np.array_equal(load_frame(memory, 0x1000, pitch, width, height), frame)


def test_sample_address():
    frame = np.arange(40 * 70, dtype=np.uint32).reshape(40, 70).astype(np.uint8)
    base, pitch = 0x2_0000, 0x400
    memory = store_frame(frame, base, pitch)
    # Sample (x 33, y 9) sits in tile (1, 1), row 1, byte 1
    assert tile_address(base, pitch, 1, 1) == base + pitch + 256
    assert memory[base + pitch + 256 + 32 + 1] == frame[9, 33]

    # Check that one 32-byte beat is one tile row
    beat = memory[tile_address(base, pitch, 2, 3) + 32 * 5:][:32]
    assert bytes(beat) == frame[3 * 8 + 5, 64:70].tobytes() + bytes(26)


def test_shared_memory_and_padding():
    memory = bytearray(0x3000)
    first = np.full((8, 40), 1, dtype=np.uint8)
    second = np.full((8, 40), 2, dtype=np.uint8)
    store_frame(first, 0x0000, 0x800, memory)
    store_frame(second, 0x0200, 0x800, memory, pad=9)
    assert memory[0x0000] == 1 and memory[0x0100] == 1
    assert memory[0x0200] == 2 and memory[0x0300 + 8] == 9


def test_bad_layout_raises():
    frame = np.zeros((8, 100), dtype=np.uint8)
    with pytest.raises(ValueError):
        store_frame(frame, 0, 768)
    with pytest.raises(ValueError):
        store_frame(frame, 0, 1000)
    with pytest.raises(ValueError):
        store_frame(frame, 0x80, 1024)
