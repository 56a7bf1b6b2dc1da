#!/usr/bin/env python3
"""Picture of an ECO's layout: cell density in grey, macros, and the ECO's cells in red."""

import argparse
import re
import struct
import zlib
from pathlib import Path


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels an um")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    component = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

    def components(path):
        units = 1000
        found = {}
        inside = False
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                             int(match.group(4)) / units, match.group(5))
        return found

    before = set(components(args.start))
    cells = components(args.def_file)
    side = max(x + sizes.get(master, (0, 0))[0] for master, x, y, orient in cells.values())
    size = int(side * args.scale) + 1
    density = [0] * (size * size)
    pixels = bytearray([255] * (size * size * 3))

    def put(x, y, colour):
        column = int(x * args.scale)
        row = size - 1 - int(y * args.scale)
        if 0 <= column < size and 0 <= row < size:
            pixels[(row * size + column) * 3:(row * size + column) * 3 + 3] = bytes(colour)

    for name, (master, x, y, orient) in cells.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for step_x in range(int(width * args.scale)):
                for step_y in range(int(height * args.scale)):
                    put(x + step_x / args.scale, y + step_y / args.scale, (120, 120, 160))
        elif not master.startswith(("FILLER", "TAP")):
            column = int(x * args.scale)
            row = size - 1 - int(y * args.scale)
            if 0 <= column < size and 0 <= row < size:
                density[row * size + column] += 1
    peak = max(density) or 1
    for index, count in enumerate(density):
        if count and pixels[index * 3:index * 3 + 3] == b"\xff\xff\xff":
            shade = 235 - int(150 * min(1.0, count / peak * 2))
            pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))
    added = 0
    for name, (master, x, y, orient) in cells.items():
        if name not in before and not master.startswith(("FILLER", "TAP")):
            added += 1
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    put(x + step_x / args.scale, y + step_y / args.scale, (220, 30, 30))
    write_png(args.output, size, size, pixels)
    print(f"eco_picture: {added} cells of the ECO in red on {len(cells)} cells, {size} pixels square")


if __name__ == "__main__":
    main()
