#!/usr/bin/env python3
"""Map a global router's congestion report or a detailed router's violation
report onto the die, one pixel per 6.9 um gcell, as a PNG.

usage: overflow_map.py congestion|drc REPORT OUT.png

Congestion: red where a gcell with capacity overflows, blue where one without
capacity (over a macro) does. Violations: red by count. Macros are grey.
"""
import re
import struct
import sys
import zlib

GCELL = 6.9
DIE = (3841.92, 1550.40)

# lower left, width and height of the macros as flow/floorplan.tcl places them
MACROS = [
    (247.94, 638.30, 479.78, 397.50), (1203.36, 638.30, 479.78, 397.50),
    (2158.78, 638.30, 479.78, 397.50), (3114.20, 638.30, 479.78, 397.50),
    (725.42, 72.50, 479.78, 397.50), (1517.08, 72.50, 479.78, 397.50),
    (2800.48, 72.50, 479.78, 397.50), (2057.12, 108.66, 683.10, 416.54),
]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(c for p in row for c in p) for row in reversed(pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("congestion", "drc"):
        sys.exit(__doc__)
    kind, report, out = sys.argv[1:]
    text = open(report).read()
    width, height = int(DIE[0] / GCELL) + 1, int(DIE[1] / GCELL) + 1
    loaded = [[0] * width for _ in range(height)]
    blocked = [[0] * width for _ in range(height)]

    if kind == "congestion":
        items = re.findall(r"capacity:(\d+) usage:\d+ overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)", text)
        for capacity, overflow, x, y in items:
            grid = blocked if capacity == "0" else loaded
            grid[int(float(y) / GCELL)][int(float(x) / GCELL)] += int(overflow)
    else:
        items = re.findall(r"violation type: [^\n]*\n(?:\t[^\n]*\n)*?\tbbox = \(([\d.]+), ([\d.]+)\)", text)
        for x, y in items:
            loaded[int(float(y) / GCELL)][int(float(x) / GCELL)] += 1
    entries = text.count("violation type:")
    if not items or len(items) != entries:
        sys.exit(f"{report}: read {len(items)} of {entries} entries")

    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, w, h in MACROS:
        for j in range(int(y / GCELL), int((y + h) / GCELL) + 1):
            for i in range(int(x / GCELL), int((x + w) / GCELL) + 1):
                pixels[j][i] = (225, 225, 225)
    step = 20 if kind == "congestion" else 10
    for j in range(height):
        for i in range(width):
            red, blue = loaded[j][i], blocked[j][i]
            if red or blue:
                shade = min(255, 60 + step * (red + blue))
                pixels[j][i] = (255, 255 - shade, 255 - shade) if red >= blue else (255 - shade, 255 - shade, 255)
    write_png(out, pixels)
    print(f"{report}: {sum(map(sum, loaded))} in gcells with capacity or as markers, "
          f"{sum(map(sum, blocked))} in gcells without capacity")


if __name__ == "__main__":
    main()
