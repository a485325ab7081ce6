#!/usr/bin/env python3
"""Draw a placed database's instances as a small PNG, coloured by unit.

usage: openroad dumps instance boxes with scripts/dump_instances.tcl, then
layout_png.py BOXES PNG
"""
import struct
import sys
import zlib

import numpy

WIDTH = 1200

COLOURS = [
    ("g_region", (70, 130, 220)),
    ("g_boundary", (60, 170, 90)),
    ("u_stitch", (230, 150, 40)),
    ("u_packer", (200, 60, 60)),
    ("u_framer", (160, 60, 200)),
    ("u_apb", (220, 200, 50)),
    ("u_occ", (255, 255, 255)),
]


def colour_of(name):
    for prefix, colour in COLOURS:
        if name.startswith(prefix):
            return colour
    return (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            stream.write(struct.pack(">I", len(data)) + kind + data)
            stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    lines = open(sys.argv[1]).read().split("\n")
    _, x0, y0, x1, y1 = lines[0].split()
    x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = numpy.full((height, WIDTH, 3), 20, dtype=numpy.uint8)
    macros = []
    for line in lines[1:]:
        if not line:
            continue
        kind, a, b, c, d, name = line.split(maxsplit=5)
        box = [int((int(a) - x0) * scale), int((int(b) - y0) * scale),
               int((int(c) - x0) * scale), int((int(d) - y0) * scale)]
        if kind == "M":
            macros.append(box)
            continue
        top = height - 1 - box[1]
        image[max(top - max(box[3] - box[1], 0), 0):top + 1, box[0]:max(box[2], box[0] + 1)] = colour_of(name)
    for left, bottom, right, top in macros:
        rows = slice(height - 1 - top, height - bottom)
        image[rows, left:right] = (90, 90, 90)
        image[rows, left] = image[rows, right - 1] = (230, 230, 230)
        image[height - 1 - top, left:right] = image[height - bottom - 1, left:right] = (230, 230, 230)
    write_png(sys.argv[2], image)


if __name__ == "__main__":
    main()
