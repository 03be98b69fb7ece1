#!/usr/bin/env python3
"""Copies a routed netlist with one pin stuck at 0 or 1, the rest byte for byte."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def output_pins(model_paths):
    """Output pins of each cell, from the kit's Verilog models (RVT names)."""
    outputs = {}
    for path in model_paths:
        with open(path) as models:
            text = models.read()
        for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", module.group(3), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[module.group(1)] = names
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN, the instance without Verilog escapes")
    parser.add_argument("--value", required=True, choices=("0", "1"))
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
    arguments = parser.parse_args()

    instance, _, pin = arguments.pin.rpartition("/")
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Instance statement: CELL NAME ( ... );
    escaped = "\\" + instance + " " if re.search(r"[^\w$]", instance) else instance
    found = [match for match in re.finditer(r"^ *(\w+) +" + re.escape(escaped) + r" *\(", text, re.M)]
    if len(found) != 1:
        sys.exit(f"plant_fault.py: instance {instance} found {len(found)} times in {arguments.netlist}")
    cell = found[0].group(1)
    start = found[0].end()
    end = text.index(");", start)
    connections = list(re.finditer(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*)\)", text[start:end]))
    if len(connections) != 1:
        sys.exit(f"plant_fault.py: {instance} ({cell}) has {len(connections)} connections of pin {pin}")
    connection = connections[0]
    net = connection.group(1)
    if not net.strip():
        sys.exit(f"plant_fault.py: pin {pin} of {instance} is unconnected")

    outputs = output_pins(arguments.models)
    model = FLAVOUR.sub("_ASAP7_75t_R", cell)
    if model not in outputs:
        sys.exit(f"plant_fault.py: no model of {cell} among the given models")
    constant = f"1'b{arguments.value}"
    where = start + connection.start(1)
    # An output pin is left open and its net driven by the constant; an input pin is tied
    if pin in outputs[model]:
        planted = text[:where] + text[where + len(net):]
        closing = planted.rindex("endmodule")
        planted = planted[:closing] + f" assign {net.rstrip()} = {constant};\n" + planted[closing:]
        kind = f"output, net {net.strip()} driven by an assign"
    else:
        planted = text[:where] + constant + text[where + len(net):]
        kind = f"input, was net {net.strip()}"
    with open(arguments.out, "w") as out:
        out.write(planted)
    print(f"planted {instance}/{pin} ({cell}) stuck-at-{arguments.value}: {kind}")


if __name__ == "__main__":
    main()
