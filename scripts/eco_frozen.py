#!/usr/bin/env python3
"""Writes the ECO configuration's exceptions to frozen placement from the last round's touched list."""

import argparse
import pathlib
import re
import sys

BEGIN = "# Touched cells of the ECO rounds, written by scripts/eco_frozen.py from touched.rpt"
END = "# End of the touched cells"
KINDS = ("added", "removed", "resized", "swapped", "moved")


# Sign-off prints names as the DEF has them, with escaped brackets, and reads the
# exceptions as patterns, so each escaped bracket becomes two single-character wildcards
def pattern(name):
    return name.replace("\\[", "??").replace("\\]", "??")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--touched", required=True, help="touched.rpt of the last round")
    parser.add_argument("--config", required=True, help="the ECO revision's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    arguments = parser.parse_args()

    names = []
    for line in pathlib.Path(arguments.touched).read_text().splitlines():
        words = line.split()
        # The count table has the same first words, followed by the counts
        if len(words) == 3 and words[1].isdigit() and words[2].isdigit():
            continue
        if words and words[0] in KINDS:
            if len(words) != 3:
                sys.exit(f"eco_frozen.py: cannot read '{line}' in {arguments.touched}")
            if words[0] != "added":
                names.append(words[1])
    if not re.search(r"^touched\s+\d+\s+\d+", pathlib.Path(arguments.touched).read_text(), re.M):
        sys.exit(f"eco_frozen.py: {arguments.touched} has no touched line")

    lines = [BEGIN, "except = ["]
    lines += [f'  "{pattern(name)}",' for name in sorted(names)]
    lines += ["]", END]
    block = "\n".join(lines)

    config = pathlib.Path(arguments.config)
    text = config.read_text()
    found = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if not found:
        sys.exit(f"eco_frozen.py: {config} has no block of touched cells")
    updated = text[:found.start()] + block + text[found.end():]
    if arguments.check:
        if updated != text:
            sys.exit(f"eco_frozen.py: the exceptions in {config} differ from {arguments.touched}")
        print(f"{config}: {len(names)} touched start cells listed, as in {arguments.touched}")
        return
    config.write_text(updated)
    print(f"{config}: {len(names)} touched start cells listed")


if __name__ == "__main__":
    main()
