#!/usr/bin/env python3
"""Draws the routing demand map that scripts/route_demand.tcl writes.

Usage: route_demand.py DEMAND_CSV OUT_PNG ADJUSTMENT_M2 ... (one adjustment per layer
from M2 up, as set for global routing). Each panel is one layer, the last one the worst
layer in each 2 um square. The colour is the guide length over the square's tracks left
after the adjustment: blue below half, yellow at 0.8, red at 1.0, dark red above. The
tracks are counted from the pitch alone, without supply rails or blockages, so the
colours compare squares and runs with each other; the global router's own report
decides overflow. Macros are outlined in green. Uses only the standard library.
"""
import collections
import struct
import sys
import zlib

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BIN = 2.0
SCALE = 4


def colour(ratio):
    ratio = max(0.0, ratio)
    if ratio < 0.5:
        level = int(510 * ratio)
        return (level, level, 255)
    if ratio < 0.8:
        return (255, 255, int(255 * (0.8 - ratio) / 0.3))
    if ratio < 1.0:
        return (255, int(255 * (1.0 - ratio) / 0.2), 0)
    return (128, 0, 0)


def write_png(path, rows):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(rows[0]), len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    csv, png = sys.argv[1], sys.argv[2]
    adjustments = [float(a) for a in sys.argv[3:]]
    layers = ["M%d" % (2 + i) for i in range(len(adjustments))]
    capacity = {l: BIN / PITCH[l] * BIN * (1.0 - a) for l, a in zip(layers, adjustments)}
    ratio = collections.defaultdict(float)
    width = height = 0
    with open(csv) as lines:
        for line in lines:
            layer, column, row, length = line.strip().split(",")
            if layer not in capacity:
                continue
            column, row = int(column), int(row)
            ratio[(layer, column, row)] = float(length) / capacity[layer]
            width, height = max(width, column + 1), max(height, row + 1)
    if not ratio:
        sys.exit("route_demand.py: no demand read from " + csv)
    panel = width * SCALE + 10
    rows = [[(255, 255, 255)] * (panel * (len(layers) + 1)) for _ in range(height * SCALE)]
    for index, layer in enumerate(layers + ["worst"]):
        for column in range(width):
            for row in range(height):
                if layer == "worst":
                    value = max(ratio.get((l, column, row), 0.0) for l in layers)
                else:
                    value = ratio.get((layer, column, row), 0.0)
                pixel = colour(value)
                for dy in range(SCALE):
                    line = rows[(height - 1 - row) * SCALE + dy]
                    for dx in range(SCALE):
                        line[index * panel + column * SCALE + dx] = pixel
    with open(csv + ".macros") as lines:
        for line in lines:
            x0, y0, x1, y1 = (int(float(v) / BIN * SCALE) for v in line.strip().split(","))
            for index in range(len(layers) + 1):
                for x in range(x0, x1):
                    for y in (y0, y1 - 1):
                        rows[height * SCALE - 1 - y][index * panel + x] = (0, 160, 0)
                for y in range(y0, y1):
                    for x in (x0, x1 - 1):
                        rows[height * SCALE - 1 - y][index * panel + x] = (0, 160, 0)
    write_png(png, rows)
    for layer in layers:
        values = [v for (l, _, _), v in ratio.items() if l == layer]
        print("%s: %d squares, %d at 0.9 or more, %d over 1.0" % (layer, len(values), sum(v >= 0.9 for v in values), sum(v > 1.0 for v in values)))


if __name__ == "__main__":
    main()
