#!/usr/bin/env python3
"""Placement density picture from the grid that channel_density.tcl writes."""
import argparse
import struct
import zlib


def colour(value):
    if value < 0:
        return (90, 90, 90)
    value = min(value, 1.0)
    # dark blue through green and yellow to red
    stops = [(0.0, (10, 10, 60)), (0.25, (20, 90, 200)), (0.5, (30, 180, 60)), (0.75, (230, 210, 20)), (1.0, (220, 30, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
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
    parser.add_argument("grid")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels a bin")
    arguments = parser.parse_args()
    with open(arguments.grid) as handle:
        columns, rows, _ = handle.readline().split()
        grid = [[float(value) for value in line.split()] for line in handle]
    columns, rows = int(columns), int(rows)
    if len(grid) != rows or any(len(line) != columns for line in grid):
        raise SystemExit("density_picture: the grid is not %d x %d" % (columns, rows))
    scale = arguments.scale
    legend = 12
    picture = []
    for line in reversed(grid):
        pixels = []
        for value in line:
            pixels.extend(colour(value) * scale)
        picture.extend([pixels] * scale)
    width = columns * scale
    for step in range(legend):
        picture.append([channel for x in range(width) for channel in colour(x / (width - 1))])
    write_png(arguments.png, width, len(picture), picture)


if __name__ == "__main__":
    main()
