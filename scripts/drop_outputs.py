#!/usr/bin/env python3
"""Copy of a flat netlist in which some output ports become internal wires."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_outputs.py: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in arguments.port:
        if name not in ports:
            sys.exit(f"drop_outputs.py: no port {name}")
        ports.remove(name)
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){name}\s*;", rf"\1wire\2{name};", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs.py: {name} is declared as no output")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    pathlib.Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
