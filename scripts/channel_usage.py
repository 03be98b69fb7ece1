#!/usr/bin/env python3
"""Routing usage of the macro channels from global-route guides, and a congestion picture.

Each layout is given as a DEF (macro places, tracks, die) and the guides of a global route
of it. A channel is the gap between two macros side by side in one row. Its usage on a
layer is the number of nets whose guides on that layer cross a cut through the channel:
a horizontal cut near the mouth that faces the lane band and one at mid-length for the
vertical layers, and a vertical cut at mid-width for the horizontal layers. Its supply is
the layer's tracks along the cut, less the global router's adjustment. The picture shows
the guides' usage of every 0.54 um bin against the tracks it holds, over M2 to M7, from
blue (none) to red (80% and more).
"""

import argparse
import collections
import re
import sys

import numpy as np

from density_map import colour, write_png

ADJUSTMENT = 0.25
VERTICAL = ("M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MAX_GAP = 30.0


def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text, re.M):
        macros.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if len(macros) != 18:
        sys.exit(f"channel_usage.py: {path} has {len(macros)} macros, not 18")
    return units, die, macros


def macro_boxes(macros, sizes):
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


def channels(boxes, die_height):
    found = []
    for left in boxes:
        for right in boxes:
            if right is left or abs(left[2] - right[2]) > 0.01 or abs(left[4] - right[4]) > 0.01:
                continue
            gap = right[1] - left[3]
            if 0 < gap <= MAX_GAP and not any(
                    other[1] >= left[3] and other[3] <= right[1] and abs(other[2] - left[2]) < 0.01
                    for other in boxes if other not in (left, right)):
                # The mouth faces the die's middle
                mouth = left[2] if (left[2] + left[4]) / 2 > die_height / 2 else left[4]
                found.append({"name": f"{short(left[0])} | {short(right[0])}", "x0": left[3], "x1": right[1],
                              "y0": left[2], "y1": left[4], "mouth": mouth})
    return sorted(found, key=lambda item: (-item["y0"], item["x0"]))


def short(name):
    found = re.search(r"g_lane\[(\d+)\].*u_(even|odd)", name)
    if found:
        return f"lane {found.group(1)} {found.group(2)}"
    found = re.search(r"u_kernel_([ab])", name)
    return f"kernel {found.group(1).upper()}" if found else name


def read_guides(path, units):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (float(value) / units for value in words[:4])
                guides[words[4]].append((net, x0, y0, x1, y1))
    if not guides:
        sys.exit(f"channel_usage.py: no guides in {path}")
    return guides


def usage(guides, layer, cut_x=None, cut_y=None, span=None):
    nets = set()
    for net, x0, y0, x1, y1 in guides.get(layer, ()):
        if cut_y is not None and y0 < cut_y < y1 and x0 < span[1] and x1 > span[0]:
            nets.add(net)
        if cut_x is not None and x0 < cut_x < x1 and y0 < span[1] and y1 > span[0]:
            nets.add(net)
    return len(nets)


def supply(layer, length):
    return int(length / PITCH[layer] * (1 - ADJUSTMENT))


def report(label, units, die, boxes, guides):
    rows = []
    print(f"\n{label}: usage / supply of each macro channel (nets crossing a cut / adjusted tracks)")
    print(f"  {'channel':28s} {'width':>6s}  {'vertical, at the mouth':>24s}  {'vertical, mid-length':>22s}"
          f"  {'horizontal, mid-width':>22s}")
    for channel in channels(boxes, die[3]):
        width = channel["x1"] - channel["x0"]
        span = (channel["x0"], channel["x1"])
        mouth = channel["mouth"] + (0.6 if channel["mouth"] == channel["y0"] else -0.6)
        middle = (channel["y0"] + channel["y1"]) / 2
        mouth_use = sum(usage(guides, layer, cut_y=mouth, span=span) for layer in VERTICAL)
        middle_use = sum(usage(guides, layer, cut_y=middle, span=span) for layer in VERTICAL)
        vertical_supply = sum(supply(layer, width) for layer in VERTICAL)
        length = channel["y1"] - channel["y0"]
        across = sum(usage(guides, layer, cut_x=(channel["x0"] + channel["x1"]) / 2, span=(channel["y0"], channel["y1"]))
                     for layer in HORIZONTAL)
        across_supply = sum(supply(layer, length) for layer in HORIZONTAL)
        rows.append((mouth_use / vertical_supply, middle_use / vertical_supply, across / across_supply))
        print(f"  {channel['name']:28s} {width:5.1f}u  {mouth_use:5d} / {vertical_supply:4d} {100 * rows[-1][0]:5.1f}%"
              f"  {middle_use:5d} / {vertical_supply:4d} {100 * rows[-1][1]:4.1f}%"
              f"  {across:5d} / {across_supply:4d} {100 * rows[-1][2]:4.1f}%")
    if not rows:
        sys.exit(f"channel_usage.py: {label}: no macro channel found")
    worst = max(max(row) for row in rows)
    print(f"  highest share of a channel's supply: {100 * worst:.1f}%")
    return worst


def picture(path, die, boxes, guides, bin_size=0.54, scale=3):
    columns = int(die[2] / bin_size) + 1
    lines = int(die[3] / bin_size) + 1
    demand = np.zeros((lines, columns))
    capacity = np.zeros((lines, columns))
    for layer in VERTICAL + HORIZONTAL:
        capacity += bin_size / PITCH[layer] * (1 - ADJUSTMENT)
        for net, x0, y0, x1, y1 in guides.get(layer, ()):
            demand[int(y0 / bin_size):max(int(y1 / bin_size), int(y0 / bin_size) + 1),
                   int(x0 / bin_size):max(int(x1 / bin_size), int(x0 / bin_size) + 1)] += 1
    share = demand / capacity
    pixels = np.zeros((lines * scale, columns * scale, 3))
    for row in range(lines):
        for column in range(columns):
            pixels[(lines - 1 - row) * scale:(lines - row) * scale, column * scale:(column + 1) * scale] = \
                colour(share[row, column] / 0.8)
    for name, x0, y0, x1, y1 in boxes:
        left, right = int(x0 / bin_size) * scale, int(x1 / bin_size) * scale
        top, bottom = (lines - int(y1 / bin_size)) * scale, (lines - int(y0 / bin_size)) * scale
        pixels[top:bottom, left:left + 2] = pixels[top:bottom, right - 2:right] = 255
        pixels[top:top + 2, left:right] = pixels[bottom - 2:bottom, left:right] = 255
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--guides", action="append", required=True)
    parser.add_argument("--label", action="append", required=True)
    parser.add_argument("--png", action="append", default=[])
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    if not len(args.defs) == len(args.guides) == len(args.label) or (args.png and len(args.png) != len(args.defs)):
        sys.exit("channel_usage.py: give --def, --guides, --label (and --png) once per layout")
    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    for index, (def_path, guide_path, label) in enumerate(zip(args.defs, args.guides, args.label)):
        units, die, macros = read_layout(def_path)
        boxes = macro_boxes(macros, sizes)
        guides = read_guides(guide_path, units)
        report(label, units, die, boxes, guides)
        if args.png:
            picture(args.png[index], die, boxes, guides)
            print(f"  picture: {args.png[index]}")


if __name__ == "__main__":
    main()
