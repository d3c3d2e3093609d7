#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_image.py : PNG map of global-route congestion per layer
# -----------------------------------------------------------------------------
"""Draws each routing layer's gcells coloured by usage over capacity.

Usage: congestion_image.py GRID PNG [LAYER ...]

GRID is the file that congestion_grid.tcl writes. Each layer is one panel,
west to the left, with the SRAM outlines in white. Gcells without capacity
are grey, gcells over capacity red.
"""

import struct
import sys
import zlib

SCALE = 2
GAP = 12

# 5 x 7 glyphs of the few characters in the panel titles
GLYPHS = {
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    " ": ["00000"] * 7,
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
}


def read_grid(path):
    grid = {"layers": [], "macros": []}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("dbu", "die", "x", "y", "macro"):
                values = [int(float(word)) for word in words[1:]]
                if key == "macro":
                    grid["macros"].append(values)
                else:
                    grid[key] = values
            elif key == "layer":
                layer = {"name": words[1], "direction": words[2], "rows": []}
                grid["layers"].append(layer)
            else:
                layer["rows"].append([tuple(int(part) for part in cell.split("/")) for cell in words])
    return grid


def colour(usage, capacity):
    if capacity == 0:
        return (70, 70, 70)
    ratio = usage / capacity
    if ratio > 1.0:
        return (230, 0, 0)
    # Dark blue through green to yellow and orange at full
    stops = [(0.0, (10, 10, 60)), (0.4, (0, 120, 200)), (0.7, (40, 190, 60)),
             (0.9, (240, 220, 0)), (1.0, (255, 140, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def text(canvas, x, y, message, ink=(255, 255, 255)):
    for character in message:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(2):
                        for dx in range(2):
                            canvas[y + 2 * row + dy][x + 2 * column + dx] = ink
        x += 12


def write_png(path, canvas):
    height = len(canvas)
    width = len(canvas[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in canvas)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as sink:
        sink.write(b"\x89PNG\r\n\x1a\n")
        sink.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        sink.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        sink.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    grid = read_grid(sys.argv[1])
    wanted = sys.argv[3:]
    layers = [layer for layer in grid["layers"] if not wanted or layer["name"] in wanted]
    if not layers:
        sys.exit("no layer of %s in %s" % (wanted, sys.argv[1]))

    edges_x = grid["x"]
    edges_y = grid["y"]
    columns = len(edges_x) - 1
    rows = len(edges_y) - 1
    title = 20
    panel = title + rows * SCALE + GAP
    canvas = [[(0, 0, 0)] * (columns * SCALE) for _ in range(panel * len(layers))]

    for index, layer in enumerate(layers):
        top = index * panel
        usage = sum(cell[0] for row in layer["rows"] for cell in row)
        capacity = sum(cell[1] for row in layer["rows"] for cell in row)
        over = sum(max(0, cell[0] - cell[1]) for row in layer["rows"] for cell in row)
        label = "%s %s %d%% OVER %d" % (layer["name"], layer["direction"][0].upper(),
                                     round(100 * usage / max(capacity, 1)), over)
        text(canvas, 4, top + 3, label)

        # North at the top of the panel
        for row_index, row in enumerate(layer["rows"]):
            y0 = top + title + (rows - 1 - row_index) * SCALE
            for column_index, (used, available) in enumerate(row):
                ink = colour(used, available)
                for dy in range(SCALE):
                    line = canvas[y0 + dy]
                    for dx in range(SCALE):
                        line[column_index * SCALE + dx] = ink

        # SRAM outlines
        for x_min, y_min, x_max, y_max in grid["macros"]:
            left = max(i for i, edge in enumerate(edges_x[:-1]) if edge <= x_min) * SCALE
            right = min(i for i, edge in enumerate(edges_x) if edge >= x_max) * SCALE - 1
            low = max(i for i, edge in enumerate(edges_y[:-1]) if edge <= y_min)
            high = min(i for i, edge in enumerate(edges_y) if edge >= y_max)
            upper = top + title + (rows - high) * SCALE
            lower = top + title + (rows - low) * SCALE - 1
            for x in range(left, right + 1):
                canvas[upper][x] = canvas[lower][x] = (255, 255, 255)
            for y in range(upper, lower + 1):
                canvas[y][left] = canvas[y][right] = (255, 255, 255)

    write_png(sys.argv[2], canvas)


if __name__ == "__main__":
    main()
