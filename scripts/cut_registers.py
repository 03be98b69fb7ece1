#!/usr/bin/env python3
"""Copy of a flat netlist in which chosen registers are cut out and their outputs become inputs."""

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Q", "QN", "GCLK", "Y", "CON", "SN"}
INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+ |\w+) ?\(([^;]*)\);\n", re.M)


# Inputs added to the module, each driving its net where one is given
def with_inputs(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);\n", text, re.S)
    if not header:
        sys.exit("cut_registers.py: no module header")
    declarations = "".join(f" input {port};\n" for port, _ in ports)
    assigns = "".join(f" assign {net} = {port};\n" for port, net in ports if net)
    end = text.rindex("endmodule")
    return (text[:header.end(1)] + ",\n    " + ",\n    ".join(port for port, _ in ports) + text[header.end(1):header.end()]
            + declarations + text[header.end():end] + assigns + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", required=True, help="pattern of the register instances whose outputs become inputs")
    parser.add_argument("--cuts", type=int, required=True, help="how many registers the pattern must find")
    parser.add_argument("--drop", help="pattern of cells that only the cut registers read, which are left out")
    parser.add_argument("--drops", type=int, default=0, help="how many cells the drop pattern must find")
    parser.add_argument("--other", nargs=2, metavar=("NETLIST", "OUTPUT"), help="the other design, which gets the same inputs")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    instances = []
    loads = collections.defaultdict(list)
    for found in INSTANCE.finditer(text):
        name = found.group(2).strip()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", found.group(3))}
        instances.append((found, found.group(1), name, pins))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    cut = [entry for entry in instances if re.search(arguments.cut, entry[2])]
    dropped = [entry for entry in instances if arguments.drop and re.search(arguments.drop, entry[2])]
    if len(cut) != arguments.cuts:
        sys.exit(f"cut_registers.py: '{arguments.cut}' finds {len(cut)} registers, not {arguments.cuts}")
    if len(dropped) != arguments.drops:
        sys.exit(f"cut_registers.py: '{arguments.drop}' finds {len(dropped)} cells, not {arguments.drops}")

    # A dropped cell may drive only what goes with it, through buffers and inverters (a clock
    # tree after the tree stage), so that leaving it out changes no other logic
    removed = {name for _, _, name, _ in cut + dropped}
    by_name = {name: (cell, pins) for _, cell, name, pins in instances}
    pending = [name for _, _, name, _ in dropped]
    while pending:
        name = pending.pop()
        for pin, net in by_name[name][1].items():
            for reader in loads[net] if pin in OUTPUT_PINS else []:
                if reader in removed:
                    continue
                if not re.match(r"(BUF|INV|HB|CKINV)", by_name[reader][0]):
                    sys.exit(f"cut_registers.py: {name} pin {pin} also drives {reader}")
                removed.add(reader)
                pending.append(reader)
    buffers = len(removed) - len(cut) - len(dropped)

    # Each output of a cut register is driven by an input of its own name
    ports = []
    for _, _, name, pins in cut:
        outputs = [(pin, net) for pin, net in pins.items() if pin in {"Q", "QN"}]
        if not outputs:
            sys.exit(f"cut_registers.py: {name} has no Q or QN pin")
        ports += [("\\" + name.lstrip("\\") + f".{pin} ", net) for pin, net in outputs]

    spans = sorted(found.span() for found, _, name, _ in instances if name in removed)
    pieces = []
    start = 0
    for begin, end in spans:
        pieces.append(text[start:begin])
        start = end
    pieces.append(text[start:])
    text = "".join(pieces)

    text = with_inputs(text, ports)
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: {len(cut)} registers cut, {len(ports)} inputs in their place, "
          f"{len(dropped)} cells and {buffers} buffers behind them left out")

    # The other design gets the same inputs, read by nothing, so that the ports pair
    if arguments.other:
        source, target = arguments.other
        pathlib.Path(target).write_text(with_inputs(pathlib.Path(source).read_text(), [(port, None) for port, _ in ports]))
        print(f"{target}: {len(ports)} inputs read by nothing")


if __name__ == "__main__":
    main()
