#!/usr/bin/env python3
"""Copies a STIL pattern file with one expected bit of one pattern flipped (L to H or H to L)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, required=True, help="the pattern whose expected bit is flipped")
    parser.add_argument("--where", choices=("unload", "outputs"), required=True,
                        help="the pattern's unload, or the outputs strobed in its capture")
    parser.add_argument("--skip", type=int, default=0, help="expected bits passed over before the flipped one")
    arguments = parser.parse_args()

    with open(arguments.stil) as stil:
        text = stil.read()

    if re.search(r'"pattern %d"\s*:' % arguments.pattern, text) is None:
        sys.exit(f"stil_flip.py: no pattern {arguments.pattern} in {arguments.stil}")
    if arguments.where == "outputs" and arguments.pattern == 0:
        sys.exit("stil_flip.py: pattern 0 has no capture")

    # A pattern's unload is in the load_unload under the next label
    if arguments.where == "unload":
        label = re.search(r'"pattern %d"\s*:\s*Call\s+"load_unload"\s*\{' % (arguments.pattern + 1), text)
        if label is None:
            label = re.search(r'"end"\s*:\s*Call\s+"load_unload"\s*\{', text)
        data = re.compile(r'"scan_out\[\d+\]"\s*=\s*([LHX]+)\s*;')
    else:
        label = re.search(r'"pattern %d"\s*:' % arguments.pattern, text)
        data = re.compile(r'Call\s+"capture"\s*\{[^}]*?"_po"\s*=\s*([LHX]+)\s*;')
    block_end = text.index("}", label.end()) if arguments.where == "unload" else len(text)
    skip = arguments.skip
    for match in data.finditer(text, label.end(), block_end):
        for offset, character in enumerate(match.group(1)):
            if character in "LH":
                if skip == 0:
                    where = match.start(1) + offset
                    flipped = "H" if character == "L" else "L"
                    with open(arguments.out, "w") as out:
                        out.write(text[:where] + flipped + text[where + 1:])
                    print(f"flipped {character} to {flipped} at character {offset} of '{match.group(0)[:24]}...' "
                          f"in pattern {arguments.pattern}'s {arguments.where}")
                    return
                skip -= 1
        if arguments.where == "outputs":
            break
    sys.exit(f"stil_flip.py: pattern {arguments.pattern}'s {arguments.where} has too few expected bits")


if __name__ == "__main__":
    main()
