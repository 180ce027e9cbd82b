#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changes_picture.py: cells added by an ECO, drawn over the die
# ----------------------------------------------------------------------------
"""Draw a routed DEF as a small PNG: macros dark, start cells light, the
cells whose names begin with the given prefixes red."""

import argparse
import json
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
CELL = (205, 205, 205)
MACRO = (90, 90, 90)
ADDED = (220, 20, 20)
OUTLINE = (0, 0, 0)
NOT_DRAWN = ("FILLER", "DECAP", "TAPCELL")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", nargs="+", required=True, help="names of the added cells begin with these")
    parser.add_argument("--patch", help="patch summary whose new registers are added cells too")
    parser.add_argument("--microns-per-pixel", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    prefixes = list(args.prefix)
    if args.patch:
        for name in json.load(open(args.patch))["new_registers"]:
            prefixes.append(name.replace("[", "\\[").replace("]", "\\]"))
    text = open(args.design).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{args.design}: no COMPONENTS section")

    scale = args.microns_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) / scale))
        right = min(width - 1, int((x1 - die[0]) / scale))
        top = max(0, int((die[3] - y1) / scale))
        bottom = min(height - 1, int((die[3] - y0) / scale))
        for y in range(top, bottom + 1):
            start = (y * width + left) * 3
            pixels[start:(y * width + right + 1) * 3] = bytes(colour) * (right - left + 1)

    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S | re.M)
    cells = []
    for name, master, x, y, orient in pattern.findall(section.group(1)):
        if master.startswith(NOT_DRAWN):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        cells.append((name, master, int(x) / units, int(y) / units, size_x, size_y))
    added = 0
    for layer in ("start", "added"):
        for name, master, x, y, size_x, size_y in cells:
            is_added = name.startswith(tuple(prefixes))
            if (layer == "added") != is_added:
                continue
            colour = ADDED if is_added else (MACRO if master.startswith("fake") else CELL)
            fill(x, y, x + size_x, y + size_y, colour)
            added += is_added
    fill(die[0], die[1], die[2], die[1] + scale, OUTLINE)
    fill(die[0], die[3] - scale, die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0] + scale, die[3], OUTLINE)
    fill(die[2] - scale, die[1], die[2], die[3], OUTLINE)
    if not added:
        sys.exit("no cell name begins with " + " or ".join(prefixes))
    write_png(args.out, width, height, pixels)
    print(f"picture: {added} added cells of {len(cells)}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
