#!/usr/bin/env python3
"""Writes the ECO configuration's exceptions to frozen placement: the base's cells that the rounds moved or removed."""

import argparse
import pathlib
import re
import sys

BEGIN = "# Start cells that the ECO rounds moved or removed, written by scripts/eco_frozen.py"
END = "# End of the moved and removed cells"


# Cell tables of the rounds: name, master, x, y and orientation, the name in braces
# where it holds brackets
def read_cells(path):
    cells = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        found = re.fullmatch(r"(?:\{([^{}]+)\}|(\S+)) (\S+) (-?\d+) (-?\d+) (\S+)", line)
        if not found:
            sys.exit(f"eco_frozen.py: cannot read line {number} of {path}: '{line}'")
        name = found.group(1) or found.group(2)
        cells[name] = found.group(4, 5, 6)
    if not cells:
        sys.exit(f"eco_frozen.py: {path} lists no cell")
    return cells


# Clock network: name and master a line, the name in braces where it holds brackets
def read_clock_cells(path):
    cells = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        found = re.fullmatch(r"(?:\{([^{}]+)\}|(\S+)) (\S+)", line)
        if not found:
            sys.exit(f"eco_frozen.py: cannot read line {number} of {path}: '{line}'")
        cells.add(found.group(1) or found.group(2))
    if not cells:
        sys.exit(f"eco_frozen.py: {path} lists no cell")
    return cells


# Sign-off prints names as the DEF has them, with escaped brackets, and reads the
# exceptions as patterns, so each escaped bracket becomes two single-character wildcards
def pattern(name):
    return name.replace("\\[", "??").replace("\\]", "??")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's cells, start_cells.txt of round 1")
    parser.add_argument("--cells", required=True, help="the last round's cells.txt")
    parser.add_argument("--config", required=True, help="the ECO revision's sign-off configuration")
    parser.add_argument("--clock-cells", help="the clock network's cells, which may not stand among the exceptions")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    arguments = parser.parse_args()

    base = read_cells(arguments.base)
    final = read_cells(arguments.cells)
    names = [name for name, place in base.items() if final.get(name) != place]

    # The exceptions hold for every frozen item, the clock tree too, so a clock-network
    # cell among them would escape that item
    if arguments.clock_cells:
        clock = read_clock_cells(arguments.clock_cells)
        changed = sorted(name for name in names if name in clock)
        if changed:
            sys.exit(f"eco_frozen.py: {len(changed)} clock-network cell(s) moved or removed, refused: {', '.join(changed[:10])}")

    lines = [BEGIN, "except = ["]
    lines += [f'  "{pattern(name)}",' for name in sorted(names)]
    lines += ["]", END]
    block = "\n".join(lines)

    config = pathlib.Path(arguments.config)
    text = config.read_text()
    found = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if not found:
        sys.exit(f"eco_frozen.py: {config} has no block of exceptions")
    updated = text[:found.start()] + block + text[found.end():]
    if arguments.check:
        if updated != text:
            sys.exit(f"eco_frozen.py: the exceptions in {config} differ from {arguments.cells}")
        print(f"{config}: {len(names)} moved or removed start cells listed, as in {arguments.cells}")
        return
    config.write_text(updated)
    print(f"{config}: {len(names)} moved or removed start cells listed")


if __name__ == "__main__":
    main()
