#!/usr/bin/env python3
"""Standard-cell power of a routed layout, split by part and by unit, from sign-off's per-instance power."""

import argparse
import collections
import csv
import gzip
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNITS = ["u_framer", "u_config", "u_tracker", "u_sequencer", "u_coef_gen", "u_history_write", "lanes",
         "u_packer", "u_pass_through", "reset"]

# Cells that connect only to a port (a tied output, say) take the port's unit
PORT_UNITS = {"in_": "u_framer", "out_": "u_packer", "pass_": "u_pass_through", "instant_": "u_sequencer",
              "rst_n": "reset", "scan_": "reset", "clk": "clock tree"}

PARTS = ["Flops", "Clock tree buffers", "Clock gates", "Hold buffers", "Combinational logic and repair buffers",
         "SRAMs", "Fill and tap cells"]

FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


class InputError(Exception):
    pass


# Per-instance power table
def read_instances(path):
    opener = gzip.open if path.endswith(".gz") else open
    rows = {}
    with opener(path, "rt") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: columns are {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number")
            # Liberty's internal power tables may go below zero, so a cell's internal
            # power may be slightly negative (seen: -5.7e-13 W on an AND4x2)
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: non-finite power")
            if min(switching, leakage) < 0 or total < -1e-9:
                raise InputError(f"{path}:{number}: negative power")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                          "total": total}
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Pin directions of the kit's cells and macros
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise InputError("no cells found in the LEF files")
    return directions


def clean(name):
    return name.replace("\\", "")


# Components and net connections of a DEF; the routes are skipped
def read_def(path):
    components = {}
    nets = {}
    declared = {}
    section = None
    net = None
    collecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                declared[section] = int(stripped.split()[1])
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                declared[section] = int(stripped.split()[1])
                continue
            if stripped.startswith("END "):
                section = None
                collecting = False
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[clean(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = clean(words[1])
                    nets[net] = []
                    text = words[2] if len(words) > 2 else ""
                    collecting = True
                elif collecting:
                    text = stripped
                else:
                    continue
                head = text
                if "+" in text or text.endswith(";"):
                    head = re.split(r"\+|;", text, maxsplit=1)[0]
                    collecting = False
                for instance, pin in connection.findall(head):
                    nets[net].append((clean(instance), pin))
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    for section, found in (("components", components), ("nets", nets)):
        if declared.get(section) != len(found):
            raise InputError(f"{path}: {len(found)} {section} read, {declared.get(section)} declared")
    return components, nets


class Netlist:
    def __init__(self, components, nets, directions):
        self.cells = components
        self.nets = nets
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports[net].append(pin)
                    continue
                cell = components.get(instance)
                if cell is None:
                    raise InputError(f"net {net} connects {instance}, which is no component")
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise InputError(f"pin {pin} of {cell} ({instance}) has no direction in the LEF files")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def port_net(self, port):
        found = [net for net, pins in self.nets.items() if ("PIN", port) in pins]
        if len(found) != 1:
            raise InputError(f"port {port} is on {len(found)} nets")
        return found[0]


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


# Clock tree from the clock port through buffers, inverters and gates
def trace_clock(netlist, port):
    buffers = set()
    gates = set()
    sinks = {}
    children = collections.defaultdict(list)
    stack = [(netlist.port_net(port), None)]
    seen = set()
    while stack:
        net, parent = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.sinks[net]:
            cell = base_cell(netlist.cells[instance])
            if BUFFER.match(cell):
                buffers.add(instance)
            elif cell.startswith("ICG") and pin == "CLK":
                gates.add(instance)
            elif FLOP.match(cell) and pin == "CLK":
                sinks[instance] = parent
                continue
            elif cell.startswith("fakeram") and pin == "clk":
                sinks[instance] = parent
                continue
            else:
                raise InputError(f"clock net {net} reaches pin {pin} of {instance} ({cell})")
            children[parent].append(instance)
            for output in netlist.outputs[instance]:
                stack.append((output, instance))
    return {"buffers": buffers, "gates": gates, "sinks": sinks, "children": children}


def unit_of_name(name):
    if name.startswith("g_lane["):
        return "lanes"
    if name.startswith("u_reset_sync.") or name.startswith("reset_delayed"):
        return "reset"
    first = name.split(".", 1)[0]
    if "." in name and first in UNITS:
        return first
    return None


def port_unit(port):
    for prefix, unit in PORT_UNITS.items():
        if port.startswith(prefix):
            return unit
    raise InputError(f"port {port} belongs to no unit")


# Units of the unnamed cells: first from the cells they drive, then from the cells that drive
# them, and last from the ports they connect to
def label_units(netlist, labels, skip_nets):
    def spread(candidates, neighbours):
        changed = True
        while changed:
            changed = False
            found = {}
            for instance in candidates:
                if instance in labels:
                    continue
                votes = collections.Counter(labels[other] for other in neighbours(instance) if other in labels)
                if votes:
                    best = max(votes.values())
                    found[instance] = sorted(unit for unit, count in votes.items() if count == best)[0]
            if found:
                labels.update(found)
                changed = True

    def driven(instance):
        for net in netlist.outputs[instance]:
            if net not in skip_nets:
                for other, _ in netlist.sinks[net]:
                    yield other

    def drivers(instance):
        for net in netlist.inputs[instance]:
            if net not in skip_nets and net in netlist.driver:
                yield netlist.driver[net][0]

    def connected(instance):
        for net in netlist.outputs[instance] + netlist.inputs[instance]:
            for port in netlist.ports.get(net, []):
                yield "PIN:" + port
            yield from (other for other, _ in netlist.sinks[net])
            if net in netlist.driver:
                yield netlist.driver[net][0]

    unlabelled = [instance for instance in netlist.cells if instance not in labels]
    spread(unlabelled, driven)
    spread(unlabelled, drivers)
    for ports in netlist.ports.values():
        for port in ports:
            labels["PIN:" + port] = port_unit(port)
    spread(unlabelled, connected)


def classify(instances, netlist, clock):
    parts = {}
    units = {}
    problems = []
    for name, row in instances.items():
        cell = row["cell"]
        if netlist.cells.get(name) != cell:
            problems.append(f"{name} ({cell}) is not in the DEF as that cell")
            continue
        base = base_cell(cell)
        if PHYSICAL.match(base):
            parts[name] = "Fill and tap cells"
        elif base.startswith("fakeram"):
            parts[name] = "SRAMs"
        elif not STANDARD_CELL.match(cell):
            problems.append(f"{name}: cell {cell} is neither a standard cell of the kit nor an SRAM")
        elif base.startswith("ICG"):
            parts[name] = "Clock gates"
        elif FLOP.match(base):
            parts[name] = "Flops"
        elif name in clock["buffers"]:
            parts[name] = "Clock tree buffers"
        elif name.startswith("clkbuf"):
            problems.append(f"{name} is named as a clock buffer but is not on the clock tree")
        elif re.fullmatch(r"hold\d+", name):
            if not BUFFER.match(base):
                problems.append(f"{name} is named as a hold buffer but is a {cell}")
            parts[name] = "Hold buffers"
        elif re.match(r"^(DHL|DLL|ICG|SDF|DFF)", base):
            problems.append(f"{name}: sequential cell {cell} of no known part")
        else:
            parts[name] = "Combinational logic and repair buffers"
    missing = set(netlist.cells) - set(instances)
    for name in sorted(missing)[:10]:
        problems.append(f"{name} is in the DEF but not in the power table")
    if problems:
        raise InputError("\n".join(problems[:20]) + (f"\n... {len(problems)} problems" if len(problems) > 20 else ""))

    # Units
    for name, part in parts.items():
        if part == "Fill and tap cells":
            continue
        if part == "Clock tree buffers":
            units[name] = "clock tree"
            continue
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
        elif part in ("Flops", "Clock gates", "SRAMs"):
            raise InputError(f"{name}: {part.lower()} outside every known unit")
    clock_nets = {net for instance in clock["buffers"] | clock["gates"] for net in netlist.outputs[instance]}
    clock_nets.add(netlist.port_net("clk"))
    placed = {name: unit for name, unit in units.items()}
    physical = {name for name, part in parts.items() if part == "Fill and tap cells"}
    for name in physical:
        placed[name] = None
    label_units(netlist, placed, clock_nets)
    unplaced = [name for name in parts if name not in physical and placed.get(name) is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} cells reach no unit through the netlist, for example {sorted(unplaced)[:5]}")
    for name in parts:
        if name not in physical:
            units[name] = placed[name]
    return parts, units


def milliwatts(value):
    return f"{value * 1e3:8.3f}"


def breakdown(instances, parts, units):
    by_part = collections.defaultdict(lambda: [0, 0.0])
    by_combinational = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, part in parts.items():
        power = instances[name]["total"]
        by_part[part][0] += 1
        by_part[part][1] += power
        if part == "Combinational logic and repair buffers":
            by_combinational[units[name]][0] += 1
            by_combinational[units[name]][1] += power
        if part in ("SRAMs", "Fill and tap cells"):
            if part == "SRAMs":
                by_unit[units[name]]["sram"] += power
            continue
        unit = by_unit[units[name]]
        unit["cells"] += 1
        unit["power"] += power
        if part == "Flops":
            unit["flops"] += 1
            unit["flop_power"] += power
    return by_part, by_combinational, by_unit


def report(instances, parts, units, output):
    by_part, by_combinational, by_unit = breakdown(instances, parts, units)
    standard = [part for part in PARTS if part not in ("SRAMs", "Fill and tap cells")]
    print("PART", file=output)
    print(f"{'part':44s} {'cells':>7s} {'mW':>8s}", file=output)
    for part in PARTS:
        cells, power = by_part.get(part, [0, 0.0])
        print(f"{part:44s} {cells:7d} {milliwatts(power)}", file=output)
        if part == "Combinational logic and repair buffers":
            for unit in sorted(by_combinational, key=lambda unit: -by_combinational[unit][1]):
                cells, power = by_combinational[unit]
                print(f"  {unit:42s} {cells:7d} {milliwatts(power)}", file=output)
    cells = sum(by_part[part][0] for part in standard)
    power = sum(by_part[part][1] for part in standard)
    print(f"{'Standard cells in all':44s} {cells:7d} {milliwatts(power)}", file=output)
    print(f"{'All instances':44s} {len(parts):7d} {milliwatts(sum(row['total'] for row in instances.values()))}",
          file=output)
    print("", file=output)
    print("UNIT", file=output)
    print(f"{'unit':20s} {'cells':>7s} {'flops':>7s} {'mW':>8s} {'flops mW':>8s} {'SRAM mW':>8s}", file=output)
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["power"]):
        figures = by_unit[unit]
        print(f"{unit:20s} {int(figures['cells']):7d} {int(figures['flops']):7d} {milliwatts(figures['power'])} "
              f"{milliwatts(figures['flop_power'])} {milliwatts(figures['sram'])}", file=output)


# Instance classes for the power split between two layouts

SHADOW = re.compile(r"\.shadow\[")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
TIE = re.compile(r"^TIE(HI|LO)")
FOLD = re.compile(r"^(XOR|XNOR)")


def synthesized(name):
    return name.startswith("_") or "." in name or name.endswith("$_DFF_P_")


def is_flop(netlist, instance):
    return FLOP.match(base_cell(netlist.cells[instance])) is not None


# Kind of end that a hold buffer pads, read through any chain of hold buffers behind it
def hold_end(netlist, name):
    kinds = set()
    stack = [name]
    seen = set()
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        for net in netlist.outputs[instance]:
            if netlist.ports.get(net):
                kinds.add("output port")
            for sink, pin in netlist.sinks[net]:
                cell = base_cell(netlist.cells[sink])
                if re.fullmatch(r"hold\d+", sink):
                    stack.append(sink)
                elif cell.startswith("fakeram"):
                    kinds.add("SRAM pin")
                elif FLOP.match(cell) and pin in ("SI", "SE"):
                    kinds.add("scan link")
                elif FLOP.match(cell) and SHADOW.search(sink):
                    kinds.add("shadow flop D")
                elif FLOP.match(cell) and sink.startswith("u_pass_through."):
                    kinds.add("pass-through register D")
                elif FLOP.match(cell):
                    kinds.add("register D")
                elif cell.startswith("ICG"):
                    kinds.add("clock gate enable")
                else:
                    kinds.add("logic")
    if not kinds:
        raise InputError(f"hold buffer {name} drives nothing")
    return " and ".join(sorted(kinds))


# Collar cells that synthesis leaves unnamed, found by their connections: the fold gates
# drive only shadow D pins, the output inverters read a shadow's QN, and the read muxes
# (merged by synthesis into AO32 and OA332 cells with the history and tap selects) read
# either of them
def collar_logic(netlist):
    shadows = {name for name in netlist.cells if SHADOW.search(name) and is_flop(netlist, name)}
    found = {}
    for name in netlist.cells:
        cell = base_cell(netlist.cells[name])
        outputs = netlist.outputs[name]
        if FOLD.match(cell) and outputs and all(
                netlist.sinks[net] and all(sink in shadows and pin == "D" for sink, pin in netlist.sinks[net])
                for net in outputs):
            found[name] = "fold gates"
    shadow_nets = {net for name in shadows for net in netlist.outputs[name]}
    inverted = set()
    for net in shadow_nets:
        for sink, pin in netlist.sinks[net]:
            cell = base_cell(netlist.cells[sink])
            if synthesized(sink) and re.match(r"^INV", cell):
                found[sink] = "shadow output inverters"
                inverted.update(netlist.outputs[sink])
    for net in shadow_nets | inverted:
        for sink, pin in netlist.sinks[net]:
            cell = base_cell(netlist.cells[sink])
            if sink in found or FLOP.match(cell) or BUFFER.match(cell) or not synthesized(sink):
                continue
            found[sink] = "read muxes, merged"
    return found


def instance_class(name, cell, part, unit, collar, hold_ends, dynamic):
    base = base_cell(cell)
    if part == "SRAMs":
        return "SRAMs", "macros"
    if part == "Fill and tap cells":
        return "Fill, tap and decap cells", ""
    if part == "Flops":
        if SHADOW.search(name):
            return "Collar shadow flops", ""
        return "Registers", "functional scan flops"
    if part == "Clock gates":
        if ".u_collar_gate." in name:
            return "Clock gates", "collar"
        return "Clock gates", "functional"
    if part == "Clock tree buffers":
        return "Clock tree buffers and inverters", ""
    if part == "Hold buffers":
        mode = "toggling" if dynamic else "no activity"
        return "Hold buffers", f"{mode}, {hold_ends[name]}"
    if name in collar:
        return "Collar logic by connection", collar[name]
    if TIE.match(base):
        return "Tie cells", ""
    if base.startswith("CKINVDC"):
        origin = "synthesis" if synthesized(name) else "layout"
        return "Data-net buffers and inverters", f"{base} ({origin})"
    if BUFFER.match(base):
        inverter = base.startswith("INV")
        if PORT_BUFFER.match(name):
            return "Data-net buffers and inverters", "port buffers"
        if synthesized(name):
            return "Data-net buffers and inverters", "synthesis inverters" if inverter else "synthesis buffers"
        return "Data-net buffers and inverters", "layout repair inverters" if inverter else "layout repair buffers"
    return "Other logic", unit


CLASS_ORDER = ["Registers", "Collar shadow flops", "Clock gates", "Clock tree buffers and inverters", "Hold buffers",
               "Data-net buffers and inverters", "Collar logic by connection", "Tie cells", "Other logic",
               "Fill, tap and decap cells", "SRAMs"]


def classes(instances, netlist, parts, units):
    collar = collar_logic(netlist)
    hold_ends = {name: hold_end(netlist, name) for name, part in parts.items() if part == "Hold buffers"}
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, part in parts.items():
        row = instances[name]
        dynamic = row["internal"] != 0 or row["switching"] != 0
        key = instance_class(name, row["cell"], part, units.get(name), collar, hold_ends, dynamic)
        figures = table[key]
        figures[0] += 1
        for index, column in enumerate(("internal", "switching", "leakage", "total"), start=1):
            figures[index] += row[column]
    unknown = {key[0] for key in table} - set(CLASS_ORDER)
    if unknown:
        raise InputError(f"classes outside the list: {sorted(unknown)}")
    return {key: table[key] for key in sorted(table, key=lambda key: (CLASS_ORDER.index(key[0]), key[1]))}


# Standard-cell power of the sign-off run: all power less the macros'
def signoff_standard_cells(path):
    try:
        with open(path) as report_file:
            figures = json.load(report_file)["figures"]
        return (figures["power_mw"] - figures["macro_power_mw"]) / 1e3
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw and macro_power_mw figures ({error})")


def write_classes(table, signoff_watts, tolerance_watts, path, output):
    physical = [key for key in table if key[0] == "Fill, tap and decap cells"]
    if any(table[key][4] != 0 for key in physical):
        raise InputError("fill, tap or decap cells draw power")
    standard = [key for key in table if key[0] not in ("SRAMs", "Fill, tap and decap cells")]
    total = [sum(table[key][index] for key in standard) for index in range(5)]
    print(f"{'class':34s} {'detail':40s} {'cells':>7s} {'mW':>8s}", file=output)
    for key, figures in table.items():
        print(f"{key[0]:34s} {key[1]:40s} {figures[0]:7d} {milliwatts(figures[4])}", file=output)
    print(f"{'Standard cells in all':75s} {total[0]:7d} {milliwatts(total[4])}", file=output)
    print(f"{'Standard cells in sign-off':75s} {'':7s} {milliwatts(signoff_watts)}", file=output)
    if abs(total[4] - signoff_watts) > tolerance_watts:
        raise InputError(f"the classes sum to {total[4] * 1e3:.3f} mW, sign-off gives {signoff_watts * 1e3:.3f} mW")
    columns = ["class", "detail", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    with open(path, "w", newline="") as listing:
        writer = csv.writer(listing)
        writer.writerow(columns)
        rows = [(key[0], key[1], table[key]) for key in table]
        rows.append(("Standard cells in all", "sum of the classes above but fill and SRAMs", total))
        rows.append(("Standard cells in sign-off", "power_mw less macro_power_mw", [None, None, None, None, signoff_watts]))
        for name, detail, figures in rows:
            writer.writerow([name, detail, "" if figures[0] is None else figures[0]] +
                            ["" if value is None else f"{value * 1e3:.4f}" for value in figures[1:]])


def load(arguments):
    instances = read_instances(arguments.instances)
    directions = read_lef_directions(arguments.lef)
    components, nets = read_def(arguments.def_file)
    netlist = Netlist(components, nets, directions)
    clock = trace_clock(netlist, arguments.clock)
    parts, units = classify(instances, netlist, clock)
    return instances, netlist, clock, parts, units


def add_arguments(parser):
    parser.add_argument("--instances", required=True, help="per-instance power table (tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--clock", default="clk", help="clock port")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    parser.add_argument("--parts", help="write each instance's part and unit to this file")
    parser.add_argument("--classes", help="write the power by instance class to this CSV file")
    parser.add_argument("--signoff-report", help="report.json of the same sign-off run, whose standard-cell "
                        "total the classes must match (with --classes)")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    arguments = parser.parse_args()
    if arguments.classes and not arguments.signoff_report:
        parser.error("--classes needs --signoff-report")
    try:
        instances, netlist, clock, parts, units = load(arguments)
        if arguments.classes:
            signoff_watts = signoff_standard_cells(arguments.signoff_report)
            table = classes(instances, netlist, parts, units)
            write_classes(table, signoff_watts, arguments.tolerance_mw / 1e3, arguments.classes, sys.stdout)
            return 0
    except (InputError, OSError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    report(instances, parts, units, sys.stdout)
    if arguments.parts:
        with open(arguments.parts, "w") as listing:
            for name in sorted(parts):
                listing.write(f"{name}\t{parts[name]}\t{units.get(name) or '-'}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
