#!/usr/bin/env python3
"""Read paths of two placed layouts side by side, from scripts/collar_paths.tcl reports."""

import pathlib
import re
import sys

ITEMS = (("history read, worst", "fakeram7_256x32", r"read path out, worst\s+(-?[\d.]+)"),
         ("history own read to write, worst", "fakeram7_256x32", r"own read to write, worst\s+(-?[\d.]+)"),
         ("kernel read, worst", "fakeram_256x128", r"read path out, worst\s+(-?[\d.]+)"))


def figures(path):
    text = pathlib.Path(path).read_text()
    period = re.search(r"period ([\d.]+) ps", text)
    if not period:
        sys.exit(f"placement_read.py: no period in {path}")
    found = {}
    for label, kind, pattern in ITEMS:
        section = text.split(f"\n{kind},", 1)
        match = re.search(pattern, section[1].split("\n\n")[0]) if len(section) == 2 else None
        if not match:
            sys.exit(f"placement_read.py: no '{label}' in {path}")
        found[label] = float(match.group(1))
    return float(period.group(1)), found


def main():
    if len(sys.argv) < 2 or sys.argv[1] != "paths" or len(sys.argv) < 4:
        sys.exit("usage: placement_read.py paths REPORT...")
    reports = {}
    for path in sys.argv[2:]:
        found = re.search(r"(release-[\d.]+)-(base|grade)\.rpt$", path)
        if not found:
            sys.exit(f"placement_read.py: {path} names no release and revision")
        reports[(found.group(1), found.group(2))] = figures(path)
    releases = sorted({release for release, _ in reports})
    print("Setup slack at placement, SS, func mode, ps: " + " against ".join(releases))
    for revision in ("base", "grade"):
        for label, _, _ in ITEMS:
            values = [reports[(release, revision)][1][label] for release in releases if (release, revision) in reports]
            period = next(reports[(release, revision)][0] for release in releases if (release, revision) in reports)
            print(f"  {period:5.0f} ps  {label:34s} " + "  ".join(f"{value:8.1f}" for value in values)
                  + (f"  ({values[-1] - values[0]:+.1f})" if len(values) > 1 else ""))


if __name__ == "__main__":
    main()
