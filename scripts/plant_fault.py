#!/usr/bin/env python3
"""Copies a routed netlist with one pin stuck at 0 or 1, the rest byte for byte.

A pin given as driver-of:INSTANCE/PIN is the output pin that drives the net at
INSTANCE/PIN, so that a case can name a buffer of the flow by a register it feeds.
"""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
DRIVER_OF = "driver-of:"
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |[\w$]+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")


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


def plain(name):
    """An instance or net name without its Verilog escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def driver(text, outputs, instance, pin):
    """INSTANCE/PIN of the cell output that drives the net at instance/pin."""
    found = [match for match in INSTANCE.finditer(text) if plain(match.group(2)) == instance]
    if len(found) != 1:
        sys.exit(f"plant_fault.py: instance {instance} found {len(found)} times")
    nets = [connection.group(2).strip() for connection in CONNECTION.finditer(found[0].group(3))
            if connection.group(1) == pin]
    if len(nets) != 1 or not nets[0]:
        sys.exit(f"plant_fault.py: no net at {instance}/{pin}")
    net = nets[0]
    drivers = []
    for match in INSTANCE.finditer(text):
        model = FLAVOUR.sub("_ASAP7_75t_R", match.group(1))
        for connection in CONNECTION.finditer(match.group(3)):
            if connection.group(2).strip() == net and connection.group(1) in outputs.get(model, ()):
                drivers.append(f"{plain(match.group(2))}/{connection.group(1)}")
    if len(drivers) != 1:
        sys.exit(f"plant_fault.py: net {plain(net)} at {instance}/{pin} has {len(drivers)} cell drivers")
    return drivers[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="the planted copy")
    parser.add_argument("--pin", required=True,
                        help="INSTANCE/PIN or driver-of:INSTANCE/PIN, the instance without Verilog escapes")
    parser.add_argument("--value", choices=("0", "1"))
    parser.add_argument("--resolve", action="store_true", help="print the pin that would be planted, and stop")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
    arguments = parser.parse_args()
    if not arguments.resolve and (arguments.out is None or arguments.value is None):
        parser.error("--out and --value are needed unless --resolve is given")

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    outputs = output_pins(arguments.models)

    target = arguments.pin
    if target.startswith(DRIVER_OF):
        instance, _, pin = target[len(DRIVER_OF):].rpartition("/")
        target = driver(text, outputs, instance, pin)
    if arguments.resolve:
        print(target)
        return
    instance, _, pin = target.rpartition("/")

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
