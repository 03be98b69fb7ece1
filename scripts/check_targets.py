#!/usr/bin/env python3
"""Targets of the specification that the sign-off does not measure."""

import argparse
import pathlib
import re
import sys

from layout_files import Def, read_lef, read_verilog_instances

SLVT_LIMIT = 0.35
SLVT_AIM = 0.30
PLANNED_CELLS = 48000
ASPECT = 2.2
ASPECT_TOLERANCE = 0.01
SRAMS = 18
# The timing budget leaves 30 ps of skew, apart from on-chip variation
SKEW_LIMIT_PS = 30.0
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
FLOP = re.compile(r"(SDF|DFF)")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


# Threshold flavours of the standard cells
def check_flavours(design, masters):
    counts = {"L": 0, "R": 0, "SL": 0, "other": 0}
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or master.kind.startswith("BLOCK") or master.physical:
            continue
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", component.master)
        counts[found.group(1) if found else "other"] += 1
    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    detail = ", ".join(f"{'LVT' if flavour == 'L' else flavour + 'VT'} {counts[flavour]} "
                       f"({100 * counts[flavour] / cells:.1f}%)" for flavour in ("L", "R", "SL"))
    note = f", above the base aim of {100 * SLVT_AIM:.0f}%" if share > SLVT_AIM else ""
    report("SLVT share", cells > 0 and share <= SLVT_LIMIT and not counts["other"],
           f"{100 * share:.1f}% of {cells} standard cells (limit {100 * SLVT_LIMIT:.0f}%{note}): {detail}"
           + (f", {counts['other']} of no flavour" if counts["other"] else ""))


# Cell count of synthesis against the plan
def check_cell_count(synth_path):
    instances, _ = read_verilog_instances(synth_path)
    kinds = {"macros": 0, "buffers": 0, "inverters": 0, "ties": 0, "registers": 0, "clock gates": 0}
    for cell, _ in instances.values():
        if cell.startswith("fakeram"):
            kinds["macros"] += 1
        elif BUFFER.match(cell):
            kinds["buffers"] += 1
        elif INVERTER.match(cell):
            kinds["inverters"] += 1
        elif cell.startswith("TIE"):
            kinds["ties"] += 1
        elif FLOP.match(cell):
            kinds["registers"] += 1
        elif cell.startswith("ICG"):
            kinds["clock gates"] += 1
    total = len(instances)
    logic = total - kinds["macros"] - kinds["buffers"] - kinds["ties"]
    report("synthesized cell count", total > 0,
           f"{logic} cells without buffers, ties and macros, {100 * logic / PLANNED_CELLS:.0f}% of the planned "
           f"{PLANNED_CELLS}; {total} instances with " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))


# Pass-through: exactly two register stages from each input bit to its output bit
class Netlist:
    def __init__(self, path):
        self.instances, text = read_verilog_instances(path)
        self.outputs = set()
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            if direction != "output":
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                self.outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                self.outputs.add(name)
        self.sinks = {}
        for inst, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def stages(self, port, data_only):
        """Ports reached from an input port, by the number of flops passed: {(flops, port, inversions)},
        with the flops of each level and the cells other than buffers and inverters on the way."""
        reached = set()
        levels = []
        others = set()
        frontier = {(port, 0)}
        for level in range(4):
            flops = set()
            seen = set()
            waiting = list(frontier)
            while waiting:
                net, inversions = waiting.pop()
                if (net, inversions % 2) in seen:
                    continue
                seen.add((net, inversions % 2))
                # A chain's last flop also drives scan_out, which only shift mode uses
                if net in self.outputs and not net.startswith("scan_out["):
                    reached.add((level, net, inversions % 2))
                for inst, pin in self.sinks.get(net, []):
                    cell, pins = self.instances[inst]
                    if FLOP.match(cell):
                        if pin == "D":
                            flops.add((inst, inversions))
                        continue
                    if cell.startswith("ICG"):
                        continue
                    inverting = bool(INVERTER.match(cell))
                    if not (BUFFER.match(cell) or inverting):
                        others.add(cell)
                        if data_only:
                            continue
                    for output_pin, output_net in pins.items():
                        if output_pin in OUTPUT_PINS:
                            waiting.append((output_net, inversions + inverting))
            levels.append(sorted({inst for inst, _ in flops}))
            frontier = {(self.instances[inst][1].get("QN", ""), inversions + 1) for inst, inversions in flops}
        return reached, levels, others


def check_pass_through(netlist_path):
    netlist = Netlist(netlist_path)
    wrong = []
    for bit in list(range(256)) + ["valid"]:
        data = bit != "valid"
        source = f"pass_in_data[{bit}]" if data else "pass_in_valid"
        target = f"pass_out_data[{bit}]" if data else "pass_out_valid"
        reached, levels, others = netlist.stages(source, data)
        # Level n holds the flops whose D the port reaches after n flops
        good = reached == {(2, target, 0)} if data else {item[:2] for item in reached} == {(2, target)}
        good = good and len(levels[0]) == 1 and len(levels[1]) == 1 and not (data and others)
        if not good:
            wrong.append(f"{source} reaches {sorted(reached)} through flops {levels[:2]}"
                         + (f" and cells {sorted(others)}" if data and others else ""))
        if not data:
            valid_detail = f"valid through {levels[0][0] if levels[0] else '-'} and {levels[1][0] if levels[1] else '-'}"
    report("pass-through stages", not wrong,
           f"{257 - len(wrong)} of 257 bits reach their output through exactly two flops "
           f"(data through buffers and inverters alone, not inverted; {valid_detail})"
           + (f"; {wrong[:2]}" if wrong else ""))


# Outline as the floorplan fixed it
def check_outline(design, floorplan):
    def sizes(layout):
        core = layout.row_box()
        return ((layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]),
                (core[2] - core[0], core[3] - core[1]))

    (die_width, die_height), (core_width, core_height) = sizes(design)
    aspect = core_width / core_height
    same = sizes(design) == sizes(floorplan)
    report("outline", same and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and core_width > core_height,
           f"die {design.microns(die_width):.3f} x {design.microns(die_height):.3f} um (aspect "
           f"{die_width / die_height:.3f}), core {design.microns(core_width):.3f} x {design.microns(core_height):.3f} um "
           f"(aspect {aspect:.3f}, target {ASPECT}), {'as' if same else 'not as'} at the floorplan")


# Clock skew and insertion delay from the clock report of the layout tool
def check_clock(report_path):
    text = pathlib.Path(report_path).read_text()
    stage = re.search(r"^stage (\S+)", text, re.M)
    nets = re.search(r"^clock nets (\d+)", text, re.M)
    sections = dict(re.findall(r"^section (.+?)\n(.*?)(?=^section |\Z)", text, re.M | re.S))

    def skews(section):
        found = []
        for block in re.findall(r"Clock \S+\n(.*?(?:setup|hold) skew)", sections.get(section, ""), re.S):
            uncertainty = float(re.search(r"(-?[\d.]+) clock uncertainty", block).group(1))
            total = float(re.search(r"(-?[\d.]+) (?:setup|hold) skew", block).group(1))
            kind = "setup" if "setup skew" in block else "hold"
            ends = re.findall(r"(?:source|target) latency (\S+)", block)
            found.append((kind, abs(total - uncertainty), ends))
        return found

    def latency(section):
        found = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", sections.get(section, ""), re.M)
        return (float(found.group(1)), float(found.group(2))) if found else None

    tree = stage is not None and nets is not None and int(nets.group(1)) > 0
    report("clock tree", tree, f"stage {stage.group(1) if stage else '?'}, "
           f"{nets.group(1) if nets else 'no'} clock nets")

    nominal = skews("skew without derates")
    derated = skews("skew with derates")
    if len(nominal) != 2 or len(derated) != 2:
        report("clock skew", False, f"the report holds {len(nominal)} and {len(derated)} skew figures, not 2 and 2")
    else:
        worst = max(nominal, key=lambda item: item[1])
        report("clock skew", worst[1] <= SKEW_LIMIT_PS,
               f"{worst[1]:.1f} ps between registers without derates ({worst[0]}, "
               f"{' to '.join(worst[2])}; limit {SKEW_LIMIT_PS:.0f}), "
               f"{max(item[1] for item in derated):.1f} ps with the derates; " +
               ", ".join(f"{kind} {value:.1f}" for kind, value, _ in nominal))

    plain_latency = latency("latency without derates")
    derated_latency = latency("latency with derates")
    report("insertion delay", plain_latency is not None and derated_latency is not None and tree,
           f"{plain_latency[0]:.1f} to {plain_latency[1]:.1f} ps at the register and macro clock pins without derates, "
           f"{derated_latency[0]:.1f} to {derated_latency[1]:.1f} ps with them" if plain_latency and derated_latency
           else "no latency in the report")

    # The SRAMs' planned offsets ahead of their registers, apart from the skew budget
    rows = re.findall(r"^sram (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$",
                      sections.get("sram arrivals", ""), re.M)
    if len(rows) != SRAMS:
        report("SRAM clock offsets", False, f"the report gives {len(rows)} SRAMs, not {SRAMS}")
    else:
        planned = [float(row[2]) for row in rows]
        measured = [float(row[5]) for row in rows]
        misses = [measure - plan for plan, measure in zip(planned, measured)]
        report("SRAM clock offsets", min(measured) >= 0.0,
               f"{SRAMS} SRAMs ahead of their registers' mean by {min(measured):.1f} to {max(measured):.1f} ps "
               f"without derates, planned {min(planned):.0f} to {max(planned):.0f} ps, "
               f"{min(misses):+.1f} to {max(misses):+.1f} ps from the plan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the latest stage")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="netlist written from the latest stage")
    parser.add_argument("--clock-report", required=True, help="report of scripts/clock_report.tcl")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.floorplan_def, arguments.synth, arguments.netlist,
                 arguments.clock_report, *arguments.lef]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    masters = read_lef(arguments.lef)
    design = Def(arguments.def_path, nets=False)

    check_flavours(design, masters)
    check_cell_count(arguments.synth)
    check_pass_through(arguments.netlist)
    check_outline(design, Def(arguments.floorplan_def, nets=False))
    check_clock(arguments.clock_report)

    failed = results.count(False)
    print(f"target checks: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
