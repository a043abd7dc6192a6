#!/usr/bin/env python3
"""Routing congestion map as a PNG picture."""

import argparse
import csv
import struct
import sys
import zlib

# Colour ramp from free (white) through busy (yellow) to full (red) and over (black)
RAMP = [(0, (255, 255, 255)), (50, (255, 230, 120)), (80, (255, 140, 0)), (100, (220, 0, 0)), (120, (60, 0, 0))]


def colour(value):
    if value <= RAMP[0][0]:
        return RAMP[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_map(path):
    """Read the tool's heat map dump: one row a bin, x0, y0, x1, y1 and the usage in percent."""
    bins = []
    with open(path) as handle:
        for row in csv.reader(handle):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                continue
            bins.append((x0, y0, x1, y1, value))
    if not bins:
        sys.exit(f"congestion_map: no bin parsed in {path}")
    return bins


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="heat map dump of the global route")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    bins = read_map(arguments.csv)
    if arguments.window:
        x0, y0, x1, y1 = arguments.window
    else:
        x0 = min(b[0] for b in bins)
        y0 = min(b[1] for b in bins)
        x1 = max(b[2] for b in bins)
        y1 = max(b[3] for b in bins)
    width = max(1, int((x1 - x0) * arguments.scale))
    height = max(1, int((y1 - y0) * arguments.scale))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    shown = 0
    worst = 0.0
    for bx0, by0, bx1, by1, value in bins:
        if bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
            continue
        shown += 1
        worst = max(worst, value)
        rgb = colour(value)
        for py in range(max(0, int((y1 - by1) * arguments.scale)), min(height, int((y1 - by0) * arguments.scale) + 1)):
            row = pixels[py]
            for px in range(max(0, int((bx0 - x0) * arguments.scale)), min(width, int((bx1 - x0) * arguments.scale) + 1)):
                row[px] = rgb
    write_png(arguments.png, width, height, pixels)
    print(f"congestion_map: {shown} bins drawn, worst {worst:.1f}%, wrote {arguments.png} ({width} x {height} px)")


if __name__ == "__main__":
    main()
