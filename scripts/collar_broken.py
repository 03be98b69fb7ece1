#!/usr/bin/env python3
"""Copy of a stitched netlist with the address fold of one shadow bit bypassed."""

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"collar_broken.py: {message}")


def instance_text(text, name):
    found = re.search(r"\s" + re.escape("\\" + name) + r"\s+\(.*?\);", text, re.S)
    if not found:
        fail(f"no instance {name} in the netlist")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--wrapper", default="g_lane[5].u_lane.g_slice[0].u_odd")
    parser.add_argument("--bit", type=int, default=6, help="a bit below 8, where an address pin is folded in")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.input).read_text()

    macro = instance_text(text, f"{arguments.wrapper}.u_macro")
    bus = re.search(r"\.wd_in\s*\(\s*\{(.*?)\}\s*\)", macro.group(0), re.S)
    if not bus:
        fail(f"{arguments.wrapper}.u_macro has no wd_in bus")
    nets = [net.strip() for net in bus.group(1).split(",")]
    write_net = nets[len(nets) - 1 - arguments.bit]
    if write_net.startswith("\\"):
        write_net += " "

    # The shadow flop's D takes the write data bit alone
    flop = instance_text(text, f"{arguments.wrapper}.shadow[{arguments.bit}]$_DFF_P_")
    pins, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D({write_net})", flop.group(0))
    if count != 1:
        fail(f"shadow bit {arguments.bit} of {arguments.wrapper} has {count} D pins")
    text = text[:flop.start()] + pins + text[flop.end():]

    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.wrapper}.shadow[{arguments.bit}] takes wd_in[{arguments.bit}] ({write_net}) without addr_in")


if __name__ == "__main__":
    main()
