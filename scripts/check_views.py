#!/usr/bin/env python3
"""Hand-off views of one revision against each other, the netlist and the base's abstract."""

import argparse
import hashlib
import pathlib
import re
import sys

from layout_files import read_lef

POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
POWER_LAYERS = ("M8", "M9")
CLOCK = "clk"
SCAN_CONTROLS = ("scan_mode", "scan_en")
MODE_SCAN_VALUE = {"func": "0", "shift": "1"}

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def listed(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# Netlist ports: bit name to direction
def verilog_ports(path, design):
    text = path.read_text()
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"no module {design}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    return ports


# Liberty, as nested groups of (kind, arguments, attributes, children)
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    tokens = token.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][word] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + (1 if end < len(tokens) and tokens[end] == ";" else 0)
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_pins(cell):
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            for name in group[1]:
                pins[name] = group
        elif group[0] == "bus":
            pins.update(liberty_pins(group))
    return pins


def clock_arcs(pin):
    return [group for group in pin[3] if group[0] == "timing" and group[2].get("related_pin") == CLOCK]


# Port to the value that the constraints hold it at
def case_analysis(sdc_path):
    held = {}
    for found in re.finditer(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", sdc_path.read_text(), re.M):
        for port in found.group(2).split():
            held[port] = found.group(1)
    return held


def clock_periods(sdc_path):
    periods = []
    for line in sdc_path.read_text().splitlines():
        if line.startswith("create_clock") and re.search(r"-name\s+\{?" + CLOCK + r"\}?\s", line):
            found = re.search(r"-period\s+([0-9.]+)", line)
            if not found:
                raise ValueError(f"no period in '{line[:80]}'")
            periods.append(float(found.group(1)))
    return periods


# Pin name to (layer, box) shapes of a LEF macro, supplies included
def pin_shapes(macro):
    return {name: sorted(pin["rects"]) for name, pin in macro.pins.items()}


def mode_period(text):
    mode, _, value = text.partition("=")
    if mode not in MODE_SCAN_VALUE or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not MODE=PS with a mode of {', '.join(MODE_SCAN_VALUE)}")
    return mode, float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="asrc_slice")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--constant", action="append", default=[],
                        help="output port that the netlist ties to a constant, so it has no arc")
    parser.add_argument("--period", action="append", type=mode_period, default=[], required=True,
                        help="MODE=PS, the clock period that the mode's constraints and models must carry")
    parser.add_argument("--base", help="views of the revision whose outline, pins and grid these must keep")
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.views)
    design = arguments.design
    periods = dict(arguments.period)
    missing_modes = set(MODE_SCAN_VALUE) - set(periods)
    if missing_modes:
        parser.error(f"no --period for {', '.join(sorted(missing_modes))}")

    files = {
        "gds": views / f"{design}.gds",
        "lef": views / f"{design}.lef",
        "netlist": views / f"{design}.v",
        "physical netlist": views / f"{design}_physical.v",
    }
    for mode in MODE_SCAN_VALUE:
        files[f"sdc {mode}"] = views / f"{design}_{mode}.sdc"
    for corner in arguments.corners:
        files[f"liberty {corner}"] = views / f"{design}_{corner}.lib"
        files[f"spef {corner}"] = views / f"{design}_{corner}.spef"
    files["stil"] = views / f"{design}.stil"
    files["test record"] = views / f"{design}_test.rpt"

    # Every view present and not empty, and of its format
    heads = {
        "gds": lambda data: data[:4] == b"\x00\x06\x00\x02",
        "lef": lambda data: re.search(rb"^MACRO " + design.encode() + rb"\s", data, re.M),
        "netlist": lambda data: re.search(rb"\bmodule " + design.encode() + rb"\b", data),
        "sdc": lambda data: b"create_clock" in data,
        "liberty": lambda data: re.search(rb"\bcell\s*\(\s*\"?" + design.encode() + rb"\"?\s*\)", data),
        "spef": lambda data: re.search(rb'^\*DESIGN "' + design.encode() + rb'"', data, re.M),
        "stil": lambda data: data.startswith(b"STIL 1.0"),
        "test": lambda data: data.startswith(b"Stuck-at test record"),
    }
    print(f"views of {design} in {views}")
    present = {}
    for item, path in files.items():
        kind = "netlist" if "netlist" in item else item.split()[0]
        if not path.is_file():
            report(f"{item} view", False, f"{path} is missing")
        elif path.stat().st_size == 0:
            report(f"{item} view", False, f"{path} is empty")
        else:
            with open(path, "rb") as view:
                data = view.read(1 << 22) if kind != "sdc" else view.read()
            right = bool(heads[kind](data))
            report(f"{item} view", right, f"{path.name}, {path.stat().st_size} bytes" if right
                   else f"{path.name} does not read as {kind}")
            present[item] = right
    report("views", all(present.get(item) for item in files),
           f"{sum(1 for item in files if present.get(item))} of {len(files)} present and readable")

    # Test record: the revision's period, the pattern file beside it, and both of its checks passed
    if present.get("stil") and present.get("test record"):
        stil = files["stil"].read_bytes()
        record = files["test record"].read_text()
        labels = re.findall(rb'^\s*"pattern (\d+)":', stil, re.M)
        found = re.search(r"^Stuck-at test record, revision \S+ \((\d+) ps\)$", record, re.M)
        report("test record period", bool(found) and int(found.group(1)) == periods["func"],
               f"{found.group(1)} ps" if found else "no period line")
        digest = hashlib.sha256(stil).hexdigest()[:16]
        found = re.search(r"^pattern file\s+\S+, sha256 (\w+)$", record, re.M)
        report("test record pattern file", bool(found) and found.group(1) == digest,
               f"sha256 {found.group(1) if found else 'missing'}, the STIL view's is {digest}")
        found = re.search(r"^patterns\s+(\d+) ", record, re.M)
        report("test record patterns", bool(found) and int(found.group(1)) == len(labels),
               f"{found.group(1) if found else 'no'} in the record, {len(labels)} in the STIL view")
        found = re.search(r"^pattern simulation\s+(\d+) patterns, (\d+) bits compared, every one matching", record, re.M)
        report("test record simulation", bool(found) and int(found.group(1)) == len(labels),
               f"{found.group(1)} patterns, {found.group(2)} bits matching" if found else "no passed simulation")
        report("test record timing", re.search(r"^TEST TIMING PASS$", record, re.M) is not None,
               "test-mode timing passed" if "TEST TIMING PASS" in record else "no passed test-mode timing")

    # Constraints of each mode: the clock at the revision's period, and the scan
    # controls held as the mode sets them
    mode_cases = {}
    for mode, value in MODE_SCAN_VALUE.items():
        item = f"sdc {mode}"
        if not present.get(item):
            continue
        try:
            found = clock_periods(files[item])
        except ValueError as error:
            report(f"{item} clock", False, str(error))
            continue
        report(f"{item} clock", found == [periods[mode]],
               f"{CLOCK} at {found[0]:g} ps" + ("" if found == [periods[mode]] else f", not {periods[mode]:g}")
               if len(found) == 1 else f"{len(found)} clocks named {CLOCK}")
        cases = case_analysis(files[item])
        wrong = [port for port in SCAN_CONTROLS if cases.get(port) != value]
        report(f"{item} case analysis", not wrong,
               f"{' and '.join(SCAN_CONTROLS)} held at {value}" if not wrong else
               ", ".join(f"{port} at {cases.get(port, 'no value')}" for port in wrong) + f", not {value}")
        mode_cases[mode] = cases

    if not all(present.get(item) for item in ("netlist", "physical netlist")):
        report("ports", False, "no netlist to compare the other views with")
        return 1

    # Netlist ports
    ports = verilog_ports(files["netlist"], design)
    physical_ports = verilog_ports(files["physical netlist"], design)
    supply_ports = {name: direction for name, direction in physical_ports.items() if name in POWER_PINS}
    report("physical netlist ports", set(physical_ports) == set(ports) | set(POWER_PINS)
           and all(direction == "inout" for direction in supply_ports.values()),
           f"{len(physical_ports)} ports, the netlist's {len(ports)} and {listed(supply_ports) or 'no supply'}")

    # Abstract: the netlist's ports as pins with shapes, the supplies on M8 and M9, and obstructions
    if present.get("lef"):
        masters = read_lef([files["lef"]])
        macro = masters.get(design)
        if macro is None:
            report("lef pins", False, f"no complete MACRO {design}")
        else:
            signal = {name: pin for name, pin in macro.pins.items() if name not in POWER_PINS}
            missing = set(ports) - set(signal)
            extra = set(signal) - set(ports)
            report("lef pins", not missing and not extra,
                   f"{len(signal)} signal pins for {len(ports)} ports"
                   + (f", missing {listed(missing)}" if missing else "") + (f", not ports {listed(extra)}" if extra else ""))
            wrong = [name for name in set(signal) & set(ports)
                     if signal[name]["direction"].lower() != ports[name]]
            report("lef directions", not wrong, f"{len(wrong)} pins differ from the netlist" +
                   (f": {listed(wrong)}" if wrong else ""))
            bare = [name for name, pin in signal.items() if not pin["rects"]]
            report("lef pin shapes", not bare, f"{len(bare)} pins without a shape" + (f": {listed(bare)}" if bare else ""))
            for name, use in POWER_PINS.items():
                pin = macro.pins.get(name)
                layers = sorted({rect[0] for rect in pin["rects"]}) if pin else []
                passed = pin is not None and pin["use"] == use and all(layer in layers for layer in POWER_LAYERS)
                report(f"lef {name}", passed, f"USE {pin['use']}, shapes on {' '.join(layers) or 'no layer'}"
                       if pin else "no such pin")
            text = files["lef"].read_text()
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
            obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
            metals = sorted(layer for layer in obstructed if re.fullmatch(r"M\d", layer))
            report("lef obstructions", all(f"M{level}" in obstructed for level in range(1, 10)),
                   f"on {' '.join(metals) or 'no metal'}")

            # The ECO revision keeps the base's outline, pins and grid
            if arguments.base:
                base_lef = pathlib.Path(arguments.base) / f"{design}.lef"
                base = read_lef([base_lef]).get(design) if base_lef.is_file() else None
                if base is None:
                    report("lef against base", False, f"no MACRO {design} in {base_lef}")
                else:
                    ours, theirs = pin_shapes(macro), pin_shapes(base)
                    moved = [name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name)]
                    outline = (macro.width, macro.height) == (base.width, base.height)
                    report("lef against base", outline and not moved,
                           f"outline {macro.width:g} x {macro.height:g} um"
                           + ("" if outline else f" against {base.width:g} x {base.height:g}")
                           + f", {len(set(theirs) - set(moved))} of {len(theirs)} pins drawn as in {base_lef}"
                           + (f", differ: {listed(moved)}" if moved else ""))

    # Liberty: every port, and an arc to the clock on every pin but those that are
    # constant in the functional mode
    held = set(mode_cases.get("func", {}))
    constant = set(arguments.constant)
    unmatched = constant - set(ports)
    if unmatched:
        report("constant outputs", False, f"not ports: {listed(unmatched)}")
    for corner in arguments.corners:
        item = f"liberty {corner}"
        if not present.get(item):
            continue

        # The session's record of the period that it wrote the model at
        record = views / f"{design}_{corner}.rpt"
        found = re.search(r"^\S+\s+period\s+([0-9.]+)", record.read_text(), re.M) if record.is_file() else None
        if found is None:
            report(f"{item} period", False, f"no period in {record}")
        else:
            period = float(found.group(1))
            report(f"{item} period", period == periods["func"], f"{period:g} ps in {record.name}"
                   + ("" if period == periods["func"] else f", not {periods['func']:g}"))

        try:
            root = liberty_groups(files[item].read_text())
        except ValueError as error:
            report(f"{item} syntax", False, str(error))
            continue
        cells = [group for library in root[3] for group in library[3] if group[0] == "cell" and design in group[1]]
        if len(cells) != 1:
            report(f"{item} cell", False, f"{len(cells)} cells named {design}")
            continue
        pins = liberty_pins(cells[0])
        missing = set(ports) - set(pins)
        extra = set(pins) - set(ports)
        report(f"{item} ports", not missing and not extra, f"{len(pins)} pins for {len(ports)} ports"
               + (f", missing {listed(missing)}" if missing else "") + (f", not ports {listed(extra)}" if extra else ""))
        wrong = [name for name in set(pins) & set(ports) if pins[name][2].get("direction") != ports[name]]
        report(f"{item} directions", not wrong, f"{len(wrong)} pins differ from the netlist" +
               (f": {listed(wrong)}" if wrong else ""))
        clock = pins.get(CLOCK)
        report(f"{item} clock", clock is not None and clock[2].get("clock") == "true",
               "clock pin marked" if clock is not None and clock[2].get("clock") == "true" else f"{CLOCK} is no clock pin")

        related = set(pins) - {CLOCK} - held - constant
        without = [name for name in related if not clock_arcs(pins[name])]
        report(f"{item} arcs", not without,
               f"{len(related) - len(without)} of {len(related)} pins timed against {CLOCK}"
               + (f", none on {listed(without)}" if without else "")
               + f" ({len(held)} held by case analysis and {len(constant)} constant left out)")
        stale = [name for name in held | constant if name in pins and clock_arcs(pins[name])]
        report(f"{item} constant pins", not stale,
               f"{len(stale)} of the held or constant pins have arcs" + (f": {listed(stale)}" if stale else ""))

    print(f"{results.count(True)} of {len(results)} passed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
