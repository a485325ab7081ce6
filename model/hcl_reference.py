#!/usr/bin/env python3
"""Reference model of the Lavalier-HCL hit clusterer.

The model takes the hits that the eight regions deliver for each frame and
gives the clusters that the link must carry for that frame: the 8-connected
components of the frame's unmasked hits. A cluster is named by its smallest
pixel in scan order (global column, then row), which is what the testbench
compares after it has rebuilt the clusters from pattern and link records.

Run as a script, it reads a case's hit file and checks the expected file that
model/gen_cases.py wrote beside it.
"""

import sys

REGIONS = 8
REGION_COLUMNS = 64
COLUMNS = REGIONS * REGION_COLUMNS
ROWS = 512
RECORD_COLUMNS = 4
RECORD_ROWS = 8

# hit file words
FRAME_END_BIT = 31
GAP_SHIFT = 20
GAP_MASK = 0x7FF
ROW_SHIFT = 6

# expected file words
FLAG_SPLIT_ALLOWED = 0x01
FLAG_SINGLE_RECORD = 0x01
FRAME_HEADER = 0xF


def pixel_key(column, row):
    """Scan-order key of a global pixel, as the testbench packs it."""
    return (column << 9) | row


def key_pixel(key):
    return key >> 9, key & 0x1FF


def neighbours(column, row):
    for dc in (-1, 0, 1):
        for dr in (-1, 0, 1):
            if dc or dr:
                yield column + dc, row + dr


def clusters(pixels):
    """8-connected components of a set of global (column, row) pixels."""
    remaining = set(pixels)
    found = []
    while remaining:
        start = min(remaining)
        remaining.discard(start)
        component = {start}
        stack = [start]
        while stack:
            pixel = stack.pop()
            for other in neighbours(*pixel):
                if other in remaining:
                    remaining.discard(other)
                    component.add(other)
                    stack.append(other)
        found.append(component)
    found.sort(key=min)
    return found


def frame_pixels(region_hits, mask=0):
    """Global pixels of one frame from the local hits of each region.

    A masked region's hits are discarded by the block, so they are left out.
    """
    pixels = set()
    for region, hits in enumerate(region_hits):
        if mask >> region & 1:
            continue
        for column, row in hits:
            if not (0 <= column < REGION_COLUMNS and 0 <= row < ROWS):
                raise ValueError(f"hit ({column}, {row}) outside region {region}")
            pixel = (REGION_COLUMNS * region + column, row)
            if pixel in pixels:
                raise ValueError(f"pixel {pixel} delivered twice")
            pixels.add(pixel)
    return pixels


def single_record(cluster):
    """True when the builder must send the cluster as one pattern record.

    Every hit after the first touches an earlier hit of the cluster among its
    four earlier neighbours, so each hit joins the entry that the first hit
    opened, and the cluster fits one entry: one region, four columns and
    eight rows. This holds only while the region's table never fills, which
    the caller must ensure.
    """
    columns = [column for column, _ in cluster]
    rows = [row for _, row in cluster]
    if max(columns) - min(columns) >= RECORD_COLUMNS:
        return False
    if max(rows) - min(rows) >= RECORD_ROWS:
        return False
    if min(columns) // REGION_COLUMNS != max(columns) // REGION_COLUMNS:
        return False
    ordered = sorted(cluster)
    seen = {ordered[0]}
    for column, row in ordered[1:]:
        earlier = [(column - 1, row - 1), (column - 1, row), (column - 1, row + 1), (column, row - 1)]
        if not any(pixel in seen for pixel in earlier):
            return False
        seen.add((column, row))
    return True


def expected_frame(region_hits, mask=0):
    """(pixel key, cluster key) pairs of a frame, sorted by pixel key."""
    pairs = []
    for component in clusters(frame_pixels(region_hits, mask)):
        name = pixel_key(*min(component))
        for pixel in component:
            pairs.append((pixel_key(*pixel), name))
    pairs.sort()
    return pairs


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    return words


def read_hit_file(path):
    """Per frame, per region, the local hits of a hit file."""
    words = read_words(path)
    starts = words[0:REGIONS + 1]
    frame_count = words[REGIONS + 1]
    frames = [[[] for _ in range(REGIONS)] for _ in range(frame_count)]
    for region in range(REGIONS):
        frame = 0
        for word in words[starts[region]:starts[region + 1]]:
            if word >> FRAME_END_BIT & 1:
                frame += 1
            else:
                frames[frame][region].append((word & 0x3F, word >> ROW_SHIFT & 0x1FF))
        if frame != frame_count:
            raise ValueError(f"region {region} has {frame} frames, header says {frame_count}")
    return frames


def read_expected_file(path):
    """Per frame: flags, mask and the (pixel key, cluster key) pairs."""
    words = read_words(path)
    frame_count = words[0]
    result = []
    for index in range(frame_count):
        header = words[1 + index]
        if header >> 60 != FRAME_HEADER:
            raise ValueError(f"frame {index}: bad descriptor {header:016x}")
        flags = header >> 48 & 0xFF
        mask = header >> 40 & 0xFF
        offset = header >> 20 & 0xFFFFF
        count = header & 0xFFFFF
        pairs = [((word >> 18) & 0x3FFFF, word & 0x3FFFF) for word in words[offset:offset + count]]
        result.append((flags, mask, pairs))
    return result


def check_case(hit_path, expected_path):
    frames = read_hit_file(hit_path)
    expected = read_expected_file(expected_path)
    if len(frames) != len(expected):
        print(f"{expected_path}: {len(expected)} frames, hit file has {len(frames)}")
        return False
    good = True
    for index, (region_hits, (_, mask, pairs)) in enumerate(zip(frames, expected)):
        if expected_frame(region_hits, mask) != pairs:
            print(f"{expected_path}: frame {index} differs from the model")
            good = False
    return good


def main(arguments):
    if not arguments:
        print("usage: hcl_reference.py CASE.hits [CASE.expect]")
        return 2
    hit_path = arguments[0]
    expected_path = arguments[1] if len(arguments) > 1 else hit_path[:-len(".hits")] + ".expect"
    if not check_case(hit_path, expected_path):
        return 1
    print(f"{expected_path}: matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
