"""Reference tile memory image"""

import numpy as np

TILE_WIDTH = 32
TILE_HEIGHT = 8
TILE_BYTES = TILE_WIDTH * TILE_HEIGHT


def tile_address(base, pitch, tile_x, tile_y):
    """Byte address of tile (tile_x, tile_y) of a reference."""
    return base + tile_y * pitch + tile_x * TILE_BYTES


def tile_grid(width, height):
    """Tile columns and tile rows that cover a width x height frame."""
    return -(-width // TILE_WIDTH), -(-height // TILE_HEIGHT)


def store_frame(frame, base, pitch, memory=None, pad=0):
    """Write a frame as tiles into memory (indexed by byte address) and return memory."""
    samples = np.asarray(frame, dtype=np.uint8)
    height, width = samples.shape
    tiles_x, tiles_y = tile_grid(width, height)
    if pitch % TILE_BYTES or pitch < tiles_x * TILE_BYTES:
        raise ValueError(f"pitch {pitch} must be a multiple of 256 and at least {tiles_x * TILE_BYTES}")
    if base % TILE_BYTES:
        raise ValueError(f"base {base:#x} is not a multiple of 256")
    if memory is None:
        memory = bytearray(base + tiles_y * pitch)

    # Pad partial tiles so that every tile is whole
    padded = np.full((tiles_y * TILE_HEIGHT, tiles_x * TILE_WIDTH), pad, dtype=np.uint8)
    padded[:height, :width] = samples

    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            tile = padded[TILE_HEIGHT * tile_y:TILE_HEIGHT * (tile_y + 1), TILE_WIDTH * tile_x:TILE_WIDTH * (tile_x + 1)]
            address = tile_address(base, pitch, tile_x, tile_y)
            memory[address:address + TILE_BYTES] = tile.tobytes()
    return memory


def load_frame(memory, base, pitch, width, height):
    """Read a width x height frame back from its tiles in memory."""
    tiles_x, tiles_y = tile_grid(width, height)
    padded = np.zeros((tiles_y * TILE_HEIGHT, tiles_x * TILE_WIDTH), dtype=np.uint8)
    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            address = tile_address(base, pitch, tile_x, tile_y)
            tile = np.frombuffer(bytes(memory[address:address + TILE_BYTES]), dtype=np.uint8)
            padded[TILE_HEIGHT * tile_y:TILE_HEIGHT * (tile_y + 1), TILE_WIDTH * tile_x:TILE_WIDTH * (tile_x + 1)] = tile.reshape(TILE_HEIGHT, TILE_WIDTH)
    return padded[:height, :width].copy()
