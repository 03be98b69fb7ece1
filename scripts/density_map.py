#!/usr/bin/env python3
"""Placement density picture of a DEF: cell area per bin, macros in grey."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            _, master, x, y, orient = found.groups()
            cells.append((master, float(x) / units, float(y) / units, orient))
    return die, cells


def colour(density):
    stops = np.array([[0.0, 20, 20, 120], [0.35, 30, 140, 200], [0.6, 60, 200, 80],
                      [0.8, 240, 220, 40], [1.0, 220, 30, 30]])
    value = np.clip(density, 0.0, 1.0)
    return [int(np.interp(value, stops[:, 0], stops[:, k])) for k in (1, 2, 3)]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=2.16, help="bin size in um")
    parser.add_argument("--scale", type=int, default=6, help="pixels per bin")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    columns = int(np.ceil((die[2] - die[0]) / args.bin))
    rows = int(np.ceil((die[3] - die[1]) / args.bin))
    area = np.zeros((rows, columns))
    blocked = np.zeros((rows, columns), dtype=bool)

    missing = {master for master, *_ in cells if master not in sizes}
    if missing:
        sys.exit(f"density_map: no LEF size for {sorted(missing)[:5]}")
    for master, x, y, orient in cells:
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macro = master.startswith("fakeram")
        first_column, last_column = int(x // args.bin), int((x + width) // args.bin)
        first_row, last_row = int(y // args.bin), int((y + height) // args.bin)
        for row in range(first_row, min(last_row, rows - 1) + 1):
            low_y = max(y, row * args.bin)
            high_y = min(y + height, (row + 1) * args.bin)
            for column in range(first_column, min(last_column, columns - 1) + 1):
                low_x = max(x, column * args.bin)
                high_x = min(x + width, (column + 1) * args.bin)
                if high_x > low_x and high_y > low_y:
                    if macro:
                        blocked[row, column] = True
                    else:
                        area[row, column] += (high_x - low_x) * (high_y - low_y)

    density = area / (args.bin * args.bin)
    pixels = np.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[row, column] = (110, 110, 110) if blocked[row, column] else colour(density[row, column])
    pixels = np.repeat(np.repeat(pixels[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.png_file, pixels)

    placeable = density[~blocked]
    print(f"density: bins of {args.bin} um, mean {placeable.mean():.2f}, "
          f"95th percentile {np.percentile(placeable, 95):.2f}, max {placeable.max():.2f}")


if __name__ == "__main__":
    main()
