#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design and the layout scripts."""

import argparse
import pathlib
import re
import sys

from layout_files import Def, placed_box, plain, read_lef, transformed_box

# The frozen netlist's 52%, plus the SRAM test collars' cell area (the specification's
# section on the collars: the synthesized cell area over release 1.4's)
FROZEN_UTILIZATION = 0.52
COLLAR_AREA = 383.1
UTILIZATION_TOLERANCE = 0.005
ASPECT = 2.2
# The core height is rounded to 2.16 um steps, about 1% of it
ASPECT_TOLERANCE = 0.01
CHAINS = 8
# Links from one clock group to another (a gate's flops, or the free-running ones),
# and one more for each collar gate
MAX_CROSSINGS = 100
MIN_CHANNEL = 10.0 - 0.054
SIGNAL_LAYERS = ("M2", "M7")
POWER_LAYERS = ("M8", "M9")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def flow_settings(flow_dir):
    scripts = {}
    for path in sorted(pathlib.Path(flow_dir).glob("*.tcl")):
        lines = []
        for line in path.read_text().splitlines():
            code = line.split("#", 1)[0].strip()
            if code:
                lines.append(code)
        scripts[path.name] = lines
    return scripts


# Utilization and outline
def check_outline(floorplan, masters):
    core = floorplan.row_box()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / floorplan.units ** 2
    cells = macros = taps = 0.0
    for component in floorplan.components.values():
        master = masters.get(component.master)
        if master is None:
            report("utilization", False, f"no LEF for {component.master}")
            return
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif master.physical:
            taps += area
        else:
            cells += area
    utilization = (cells + macros) / core_area
    target = FROZEN_UTILIZATION + COLLAR_AREA / core_area
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% at the floorplan (cells {cells:.1f} um2, macros {macros:.1f} um2, "
           f"core {core_area:.1f} um2; {100 * (cells + macros + taps) / core_area:.1f}% with taps), "
           f"target {100 * target:.2f}% ({100 * FROZEN_UTILIZATION:.0f}% and the collars' {COLLAR_AREA} um2)")

    width = floorplan.microns(core[2] - core[0])
    height = floorplan.microns(core[3] - core[1])
    die_width = floorplan.microns(floorplan.die[2] - floorplan.die[0])
    die_height = floorplan.microns(floorplan.die[3] - floorplan.die[1])
    aspect = width / height
    report("outline", width > height and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (target {ASPECT}, long side east-west); "
           f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.3f}")


# Macros: keep-outs, orientation and facing pin edges
def pin_edge(component, master, units):
    box = placed_box(component, master, units)
    sides = set()
    for pin in master.signal_pins("INPUT") + master.signal_pins("OUTPUT"):
        for _, *rect in master.pins[pin]["rects"]:
            local = transformed_box([round(value * units) for value in rect],
                                    round(master.width * units), round(master.height * units), component.orient)
            x1, x2 = box[0] + local[0], box[0] + local[2]
            if x1 == box[0]:
                sides.add("west")
            elif x2 == box[2]:
                sides.add("east")
            else:
                sides.add("inside")
    return sides.pop() if len(sides) == 1 else "/".join(sorted(sides))


def check_macros(design, masters, settings):
    halos = [float(found.group(1)) for lines in [settings.get("floorplan.tcl", [])] for line in lines
             for found in [re.fullmatch(r"set halo (\S+)", line)] if found]
    if not halos:
        report("macro keep-outs", False, "the floorplan script sets no halo")
        return
    halo = round(halos[0] * design.units)

    macros = {name: component for name, component in design.components.items()
              if masters[component.master].kind.startswith("BLOCK")}
    boxes = {name: placed_box(component, masters[component.master], design.units) for name, component in macros.items()}
    core = design.row_box()
    problems = []
    for name, component in macros.items():
        if component.status not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component.status}")
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} leaves the core")
        for other, other_box in boxes.items():
            if other != name and overlaps(grow(box, halo), other_box):
                problems.append(f"{name} within {halos[0]} um of {other}")
    cells_inside = []
    for name, component in design.components.items():
        master = masters[component.master]
        if name in macros:
            continue
        cell_box = placed_box(component, master, design.units)
        for macro, box in boxes.items():
            if overlaps(grow(box, halo), cell_box):
                cells_inside.append(f"{name} at macro {macro}")
    rows_inside = sum(any(overlaps(grow(box, halo), row_box) for box in boxes.values())
                      for row_box in design.row_boxes())
    problems += cells_inside[:5]
    report("macro keep-outs", not problems and not rows_inside,
           f"{len(macros)} macros, halo {halos[0]} um from the floorplan script: "
           f"{len(cells_inside)} cells and {rows_inside} rows inside a halo"
           + (f"; {'; '.join(problems)}" if problems else ""))

    # Lane tiles and kernels
    tiles = {}
    kernels = {}
    for name, component in macros.items():
        found = re.search(r"g_lane\[(\d+)\]\..*u_(even|odd)\.", name)
        if found:
            tiles.setdefault(int(found.group(1)), {})[found.group(2)] = component
            continue
        found = re.search(r"u_kernel_([ab])\.", name)
        if found:
            kernels[found.group(1)] = component
    orientation = {"FN": "MY", "N": "R0", "S": "R180", "FS": "MX"}
    wrong = []
    channels = []
    for lane in range(8):
        tile = tiles.get(lane, {})
        if set(tile) != {"even", "odd"}:
            wrong.append(f"lane {lane} has banks {sorted(tile)}")
            continue
        even, odd = tile["even"], tile["odd"]
        if even.orient != "FN" or odd.orient != "N":
            wrong.append(f"lane {lane} even {orientation.get(even.orient, even.orient)}, "
                         f"odd {orientation.get(odd.orient, odd.orient)}")
        even_box, odd_box = boxes[even.name], boxes[odd.name]
        even_edge = pin_edge(even, masters[even.master], design.units)
        odd_edge = pin_edge(odd, masters[odd.master], design.units)
        gap = design.microns(odd_box[0] - even_box[2])
        if not (even_edge == "east" and odd_edge == "west" and gap >= MIN_CHANNEL):
            wrong.append(f"lane {lane} pins {even_edge}/{odd_edge}, channel {gap:.2f} um")
        channels.append(gap)
    report("lane macros", not wrong and len(tiles) == 8,
           "; ".join(wrong) if wrong else
           f"{len(tiles)} lanes, even banks MY and odd banks R0, pin edges facing across channels of "
           f"{min(channels):.2f} to {max(channels):.2f} um")

    if set(kernels) != {"a", "b"}:
        report("kernel macros", False, f"kernels found: {sorted(kernels)}")
        return
    west, east = sorted(kernels.values(), key=lambda component: boxes[component.name][0])
    west_edge = pin_edge(west, masters[west.master], design.units)
    east_edge = pin_edge(east, masters[east.master], design.units)
    gap = design.microns(boxes[east.name][0] - boxes[west.name][2])
    mirrored = {west.orient, east.orient} == {"FN", "N"}
    report("kernel macros", mirrored and west_edge == "east" and east_edge == "west" and gap >= MIN_CHANNEL,
           f"{west.name.split('.')[1]} {orientation.get(west.orient, west.orient)} pins {west_edge}, "
           f"{east.name.split('.')[1]} {orientation.get(east.orient, east.orient)} pins {east_edge}, "
           f"channel {gap:.2f} um")


# Pins
def pin_side(pin, die):
    box = (pin.x + pin.box[0], pin.y + pin.box[1], pin.x + pin.box[2], pin.y + pin.box[3])
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[3] >= die[3]:
        return "north"
    if box[1] <= die[1]:
        return "south"
    return "inside"


def check_pins(design):
    die = design.die
    height = die[3] - die[1]
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin.x is None]
    if unplaced:
        report("pins placed", False, f"{len(unplaced)} without a place, such as {unplaced[:4]}")
        return

    def group(prefixes):
        return {name: pin for name, pin in signal.items()
                if any(re.fullmatch(prefix + r"(\[\d+\])?", name) for prefix in prefixes)}

    def summary(pins):
        sides = sorted({pin_side(pin, die) for pin in pins.values()})
        layers = sorted({pin.layer for pin in pins.values()})
        return sides, layers

    def stream(item, prefix, side, layer):
        pins = group([prefix + word for word in ("valid", "ready", "kind", "group", "timestamp", "data")])
        sides, layers = summary(pins)
        low = min(pin.y for pin in pins.values())
        high = max(pin.y for pin in pins.values())
        centre = ((low + high) / 2 - die[1]) / height
        inside = low - die[1] >= height / 3 and high - die[1] <= 2 * height / 3
        report(item, sides == [side] and (layer is None or layers == [layer]) and inside and abs(centre - 0.5) <= 0.02,
               f"{len(pins)} pins on {'/'.join(sides)} edge, layer {'/'.join(layers)}, "
               f"y {design.microns(low):.2f} to {design.microns(high):.2f} um, centre at {100 * centre:.1f}% of the height")
        return pins

    assigned = {}
    assigned.update(stream("input stream pins", "in_", "west", "M4"))
    assigned.update(stream("output stream pins", "out_", "east", None))

    pass_in = group(["pass_in_valid", "pass_in_data"])
    pass_out = group(["pass_out_valid", "pass_out_data"])
    assigned.update(pass_in)
    assigned.update(pass_out)
    wrong = []
    for name, pin in pass_in.items():
        twin = pass_out.get(name.replace("pass_in_", "pass_out_"))
        third = (pin.y - die[1]) / height
        if pin_side(pin, die) != "west" or pin.layer != "M6" or 1 / 3 <= third <= 2 / 3:
            wrong.append(f"{name} {pin_side(pin, die)} {pin.layer} at {100 * third:.0f}%")
        if twin is None or pin_side(twin, die) != "east" or twin.layer != "M6" or twin.y != pin.y:
            wrong.append(f"{name} and its output pin apart")
    if len(pass_in) != 257 or len(pass_out) != 257:
        wrong.append(f"{len(pass_in)} input and {len(pass_out)} output pass-through pins")
    north = sum((pin.y - die[1]) / height > 2 / 3 for pin in pass_in.values())
    report("pass-through pins", not wrong,
           f"{len(wrong)} wrong, such as {', '.join(wrong[:3])}" if wrong else
           f"{len(pass_in)} west and {len(pass_out)} east on M6, {north} in the north third and "
           f"{len(pass_in) - north} in the south third, each bit at the same height on both edges")

    control = group(["clk", "rst_n", "instant_strobe", "instant_time", "scan_mode", "scan_en", "scan_in", "scan_out"])
    assigned.update(control)
    sides, layers = summary(control)
    xs = [pin.x for pin in control.values()]
    report("clock, reset, strobe and scan pins", sides == ["north"] and len(control) == 37,
           f"{len(control)} pins on {'/'.join(sides)} edge, layer {'/'.join(layers)}, "
           f"x {design.microns(min(xs)):.2f} to {design.microns(max(xs)):.2f} um")

    others = sorted(set(signal) - set(assigned))
    report("pins of no interface", not others, f"{len(others)}" + (f": {others[:6]}" if others else ""))


# Scan chains, traced through the nets of the DEF
def check_scan(design, listing_path):
    connections = design.pin_connections()
    masters = {name: component.master for name, component in design.components.items()}
    flops = sorted(name for name, master in masters.items() if master.startswith("SDF"))

    def follow(net, target_pins, everything=False):
        """Scan pins and scan outputs reached from a net through buffers and inverters,
        as [(instance or PIN, pin, inversions)]; with everything, all other sinks too."""
        found = []
        seen = set()
        waiting = [(net, 0)]
        while waiting:
            net, inversions = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.nets.get(net, []):
                master = masters.get(inst, "")
                if inst == "PIN":
                    if pin.startswith("scan_out[") or everything:
                        found.append(("PIN", pin, inversions))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    output = connections.get((inst, "Y"))
                    if output:
                        waiting.append((output, inversions + master.startswith(("INV", "CKINV"))))
                elif (pin in target_pins and master.startswith(("SDF", "ICG"))) or \
                        (everything and pin not in OUTPUT_PINS):
                    found.append((inst, pin, inversions))
        return found

    chains = []
    problems = []
    used = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design.pins[port].net if port in design.pins else None
        order = []
        end = None
        while net is not None:
            reached = [item for item in follow(net, {"SI"}) if not (item[0] == "PIN" and item[1] == port)]
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or stops after {len(order)} flops ({len(reached)} successors)")
                break
            inst, pin, _ = reached[0]
            if inst == "PIN":
                end = pin
                break
            if inst in used:
                problems.append(f"chain {chain} meets {inst} a second time")
                break
            used.add(inst)
            order.append(inst)
            net = connections.get((inst, "QN"))
        chains.append((order, end))
        last = order[-1] if order else "nothing"
        passed = end == f"scan_out[{chain}]" and not last.startswith("u_reset_sync.stage1")
        report(f"scan chain {chain}", passed,
               f"{len(order)} flops, {port} to {end}, ends on {last}")

    lengths = [len(order) for order, _ in chains]
    report("scan chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1 and not problems,
           f"lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} of {len(flops)} scan flops stitched"
           + (f"; {'; '.join(problems)}" if problems else ""))
    unstitched = sorted(set(flops) - used)
    report("every scan flop on a chain", not unstitched,
           f"{len(unstitched)} left out" + (f", such as {unstitched[:3]}" if unstitched else ""))

    # The synchronizer's first stage feeds its second stage alone
    first = [name for name in flops if name.startswith("u_reset_sync.stage1")]
    second = [name for name in flops if name.startswith("u_reset_sync.stage2")]
    detail = "stages not found"
    passed = False
    if len(first) == 1 and len(second) == 1:
        sinks = sorted((inst, pin) for inst, pin, _ in follow(connections.get((first[0], "QN")), {"SI"}, True))
        passed = sinks == [(second[0], "D"), (second[0], "SI")]
        detail = f"first stage feeds {', '.join(f'{inst}/{pin}' for inst, pin in sinks)}"
    report("reset synchronizer in its chain", passed, detail)

    # Scan enable reaches every scan flop and clock gate through buffers
    enables = follow(design.pins["scan_en"].net, {"SE"}) if "scan_en" in design.pins else []
    reached = {inst for inst, pin, inversions in enables if pin == "SE" and inversions % 2 == 0}
    gates = sorted(name for name, master in masters.items() if master.startswith("ICG"))
    missing = [name for name in flops + gates if name not in reached]
    report("scan enable", not missing,
           f"scan_en reaches SE of {len(reached & set(flops))} of {len(flops)} flops and "
           f"{len(reached & set(gates))} of {len(gates)} clock gates through buffers"
           + (f", not {missing[:3]}" if missing else ""))

    # The flow's listing, which the shift simulation reads, is the same order
    listing = {}
    for line in pathlib.Path(listing_path).read_text().splitlines():
        if line.strip():
            chain, name = line.split(None, 1)
            listing.setdefault(int(chain), []).append(plain(name.strip()))
    same = all(listing.get(chain) == order for chain, (order, _) in enumerate(chains))
    report("scan chain listing", same and len(listing) == CHAINS,
           f"{listing_path} {'lists' if same else 'differs from'} the chains of the DEF")

    # Crossings between clock groups along the listed chains
    drivers = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = inst

    def clock_group(flop):
        net = connections.get((flop, "CLK"))
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None:
                return "free"
            master = masters.get(inst, "")
            if master.startswith("ICG"):
                return inst
            if not re.match(r"(BUF|INV|CKINV)", master):
                return f"unknown clock source {inst}"
            net = connections.get((inst, "A"))
        return "unknown clock source: loop"

    # Hold buffers ahead of each scan input, and the distance from flop to flop
    def hold_buffers(flop):
        count = 0
        inst = drivers.get(connections.get((flop, "SI")))
        while inst is not None and inst.startswith("hold"):
            count += 1
            inst = drivers.get(connections.get((inst, "A")))
        return count

    groups = {flop: clock_group(flop) for flop in flops}
    unknown = sorted({group for group in groups.values() if group.startswith("unknown")})

    # Both ends of every chain on a flop that the functional mode times: not a collar's
    # shadow flop, whose gate passes no clock with scan_mode at 0, and not the reset
    # synchronizer's first stage
    untimed = []
    for chain, (order, _) in enumerate(chains):
        if not order:
            untimed.append(f"chain {chain} has no flop")
            continue
        for end, flop in (("starts", order[0]), ("ends", order[-1])):
            if "u_collar_gate" in groups.get(flop, "") or flop.startswith("u_reset_sync.stage1"):
                untimed.append(f"chain {chain} {end} on {flop} ({groups.get(flop)})")
    report("scan chain ends", not untimed,
           f"first and last flops of {len(chains)} chains timed by the functional mode" if not untimed
           else "; ".join(untimed))
    per_chain = []
    per_chain_padding = []
    padding = {"crossing": 0, "within a group": 0}
    wiring = 0.0
    for chain in range(CHAINS):
        names = [name for name in listing.get(chain, []) if name in groups]
        crossings = 0
        chain_padding = 0
        for a, b in zip(names, names[1:]):
            kind = "crossing" if groups[a] != groups[b] else "within a group"
            crossings += kind == "crossing"
            padding[kind] += hold_buffers(b)
            chain_padding += hold_buffers(b) if kind == "crossing" else 0
            first, second = design.components[a], design.components[b]
            wiring += (abs(first.x - second.x) + abs(first.y - second.y)) / design.units
        per_chain.append(crossings)
        per_chain_padding.append(chain_padding)
    crossings = sum(per_chain)
    gate_count = len({group for group in groups.values() if group != "free"})
    collar_gates = len({group for group in groups.values() if "u_collar_gate" in group})
    limit = MAX_CROSSINGS + collar_gates
    report("scan crossings", crossings <= limit and not unknown,
           f"{crossings} links between clock groups ({gate_count} gates and the free-running clock), "
           f"at most {limit} ({MAX_CROSSINGS} and {collar_gates} collar gates); by chain {per_chain}" + (f"; {unknown[:3]}" if unknown else ""))
    print(f"  hold buffers on scan links: {padding['crossing']} on crossings (by chain {per_chain_padding}), "
          f"{padding['within a group']} within a group; {wiring:.0f} um from flop to flop")


# Routing layers of the flow scripts and the DEF
def check_layers(design, settings):
    signal_ranges = []
    clock_ranges = []
    tops = []
    for script, lines in settings.items():
        for line in lines:
            if line.startswith("set_routing_layers"):
                for option, target in (("-signal", signal_ranges), ("-clock", clock_ranges)):
                    found = re.search(rf"{option}\s+(\S+)-(\S+)", line)
                    if found:
                        target.append((script, found.group(1), found.group(2)))
            for found in re.finditer(r"-(?:top|bottom)_routing_layer\s+(\S+)", line):
                tops.append((script, found.group(1)))
            for found in re.finditer(r"-(?:max|min)_routing_layer\s+(\S+)", line):
                tops.append((script, found.group(1)))
    low, high = (layer_number(layer) for layer in SIGNAL_LAYERS)
    wrong = [f"{script}: {a}-{b}" for script, a, b in signal_ranges if (a, b) != SIGNAL_LAYERS]
    wrong += [f"{script}: clock {a}-{b}" for script, a, b in clock_ranges
              if not (low <= layer_number(a) <= layer_number(b) <= high)]
    wrong += [f"{script}: {layer}" for script, layer in tops if not (low <= (layer_number(layer) or 99) <= high)]
    report("routing layers", bool(signal_ranges) and not wrong,
           f"{len(signal_ranges)} set_routing_layers in {sorted({item[0] for item in signal_ranges})}: signal "
           f"{', '.join(sorted({a + '-' + b for _, a, b in signal_ranges}))}, clock "
           f"{', '.join(sorted({a + '-' + b for _, a, b in clock_ranges})) or 'as signal'}"
           + (f"; outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}: {wrong}" if wrong else ""))

    stripes = {re.search(r"-layer\s+(\S+)", line).group(1) for lines in settings.values() for line in lines
               if line.startswith("add_pdn_stripe") and "-layer" in line}
    pin_layers = {found.group(1) for lines in settings.values() for line in lines
                  for found in [re.search(r"define_pdn_grid.*-pins\s+\{?(\S+?)\}?(\s|$)", line)] if found}
    supply_layers = set().union(*(design.special_layers.get(net, set()) for net in ("VDD", "VSS")))
    supply_pins = {pin.layer for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    report("power layers", set(POWER_LAYERS) <= stripes and set(POWER_LAYERS) <= supply_layers
           and pin_layers == {POWER_LAYERS[1]} and supply_pins == {POWER_LAYERS[1]},
           f"grid straps on {', '.join(sorted(stripes, key=layer_number))}, block pins on "
           f"{'/'.join(sorted(pin_layers)) or 'none'} in the script and {'/'.join(sorted(supply_pins)) or 'none'} "
           f"in the DEF, supply wires on {', '.join(sorted(supply_layers, key=lambda layer: layer_number(layer) or 0))}")

    above = sorted(net for net, layers in design.net_layers.items()
                   if any((layer_number(layer) or 0) > high for layer in layers))
    report("signal wires", not above,
           f"{len(design.net_layers)} routed signal nets, {len(above)} with wires above {SIGNAL_LAYERS[1]}"
           + (f", such as {above[:3]}" if above else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or later DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--chains", required=True, help="scan chain listing of the flow")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.floorplan_def, arguments.chains, *arguments.lef]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    masters = read_lef(arguments.lef)
    settings = flow_settings(arguments.flow)
    floorplan = Def(arguments.floorplan_def, nets=False)
    design = Def(arguments.def_path)
    missing = sorted({component.master for component in design.components.values()} - set(masters))
    if missing:
        print(f"FAIL inputs: no LEF for {missing[:5]}")
        return 1

    check_outline(floorplan, masters)
    check_macros(design, masters, settings)
    check_pins(design)
    check_scan(design, arguments.chains)
    check_layers(design, settings)

    failed = results.count(False)
    print(f"floorplan checks: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
