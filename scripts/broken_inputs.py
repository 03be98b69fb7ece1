#!/usr/bin/env python3
"""Copies of the layout's outputs with one known fault each, on which the checks must fail."""

import argparse
import collections
import json
import pathlib
import re
import sys


def chain_member(listing, chain):
    names = [line.split(None, 1)[1].strip() for line in pathlib.Path(listing).read_text().splitlines()
             if line.strip() and int(line.split()[0]) == chain]
    return names[len(names) // 2]


def listing_names(listing):
    return [line.split(None, 1)[1].strip() for line in pathlib.Path(listing).read_text().splitlines() if line.strip()]


def first_member(listing, chain):
    return next(line.split(None, 1)[1].strip() for line in pathlib.Path(listing).read_text().splitlines()
                if line.strip() and int(line.split()[0]) == chain)


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"broken_inputs.py: {what} not found")
    return changed


# Placed DEF: lane 2's odd bank mirrored, chain 3 cut in the middle, chain 5 starting on a
# flop with a shadow flop's clock, one pass-through output pin a track higher than its input
def broken_def(arguments):
    text = pathlib.Path(arguments.input).read_text()
    text = replace_once(text, r"^(\s*- g_lane\\\[2\\\]\.u_lane\.g_slice\\\[0\\\]\.u_odd\.u_macro fakeram7_256x32 \+ \w+ \( -?\d+ -?\d+ \)) N ;",
                        r"\1 FN ;", "lane 2's odd bank")
    cut = chain_member(arguments.chains, 3)
    connection = f"( {cut} SI )"
    if text.count(connection) != 1:
        sys.exit(f"broken_inputs.py: {connection} not found once")
    text = text.replace(connection, "")
    # Chain 5's first flop takes the clock of a collar's shadow flop
    first = first_member(arguments.chains, 5)
    shadow = next(name for name in listing_names(arguments.chains) if ".shadow" in name)
    first_clock, shadow_clock = f"( {first} CLK )", f"( {shadow} CLK )"
    if text.count(first_clock) != 1 or text.count(shadow_clock) != 1:
        sys.exit(f"broken_inputs.py: {first_clock} or {shadow_clock} not found once")
    text = text.replace(first_clock, "( SWAPPED_CLOCK )").replace(shadow_clock, first_clock)
    text = text.replace("( SWAPPED_CLOCK )", shadow_clock)
    text = replace_once(text, r"^(\s*- pass_out_data\[7\] \+ NET .*\n(?:.*\n)*?\s*\+ FIXED \( -?\d+ )(-?\d+)",
                        lambda found: found.group(1) + str(int(found.group(2)) + 64), "pin pass_out_data[7]")
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: lane 2's odd bank MY, chain 3 cut at {cut}, chain 5 starting on a flop clocked as "
          f"{shadow}, pass_out_data[7] 0.064 um high")


# Chain listing whose chains alternate between their first and second halves, so that
# the gate groups interleave

def broken_chains(arguments):
    chains = {}
    for line in pathlib.Path(arguments.input).read_text().splitlines():
        if line.strip():
            chain, name = line.split(None, 1)
            chains.setdefault(chain, []).append(name)
    with open(arguments.output, "w") as listing:
        for chain, names in chains.items():
            half = (len(names) + 1) // 2
            mixed = [name for pair in zip(names[:half], names[half:]) for name in pair]
            if len(names) % 2:
                mixed.append(names[half - 1])
            if sorted(mixed) != sorted(names):
                sys.exit(f"broken_inputs.py: chain {chain} lost flops")
            for name in mixed:
                print(chain, name, file=listing)
    print(f"{arguments.output}: {len(chains)} chains with their halves interleaved")


# Sign-off report of the base with 1 mW more power and 5.1 ps of FF hold in shift mode

def broken_signoff_report(arguments):
    report = json.loads(pathlib.Path(arguments.input).read_text())
    figures = report["figures"]
    figures["power_mw"] += 1.0
    figures["hold_slack_shift_FF_ns"] = 0.0051
    pathlib.Path(arguments.output).write_text(json.dumps(report, indent=1))
    print(f"{arguments.output}: power {figures['power_mw']:.2f} mW, shift-mode FF hold 5.1 ps")


# DEF with 30% of the standard cells moved from RVT to SLVT
def broken_flavours(arguments):
    lines = pathlib.Path(arguments.input).read_text().split("\n")
    cells = sum(1 for line in lines if re.match(r"\s*- \S+ \w+_ASAP7_75t_(L|R|SL) ", line))
    wanted = int(0.3 * cells)
    changed = 0
    for index, line in enumerate(lines):
        if changed < wanted and re.match(r"\s*- \S+ \w+_ASAP7_75t_R ", line) and "TAPCELL" not in line:
            lines[index] = line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ", 1)
            changed += 1
    pathlib.Path(arguments.output).write_text("\n".join(lines))
    print(f"{arguments.output}: {changed} of {cells} cells moved from RVT to SLVT")


# Netlist: the first pass-through stage of bit 5 bypassed, and one flop of chain 3
# without scan enable
def broken_netlist(arguments):
    text = pathlib.Path(arguments.input).read_text()
    first = re.search(r"\\u_pass_through\.first_data\[5\]\S*\s+\((?:[^;])*?\.D\(([^)]*)\)", text)
    if not first:
        sys.exit("broken_inputs.py: first pass-through stage of bit 5 not found")
    text = replace_once(text, r"(\\u_pass_through\.second_data\[5\]\S*\s+\((?:[^;])*?\.D\()([^)]*)(\))",
                        lambda found: found.group(1) + first.group(1) + found.group(3), "second stage of bit 5")
    flop = chain_member(arguments.chains, 3).replace("\\", "")
    text = replace_once(text, r"(\\" + re.escape(flop) + r"\s+\((?:[^;])*?\.SE\()([^)]*)(\))",
                        lambda found: found.group(1) + "1'b0" + found.group(3), f"flop {flop}")
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: pass_in_data[5] skips its first stage, {flop} has SE low")


# Register `target` of a flat netlist loads the D input of register `source`
def borrow_data(text, target, source):
    instance = r"\\{}\$\S*\s+\((?:[^;])*?\.D\("
    found = re.search(instance.format(re.escape(source)) + r"([^)]*)\)", text)
    if not found:
        sys.exit(f"broken_inputs.py: register {source} not found")
    return replace_once(text, "(" + instance.format(re.escape(target)) + r")([^)]*)(\))",
                        lambda match: match.group(1) + found.group(1) + match.group(3), f"register {target}")


# Final netlist: the pass-through's bit 5 skips its first stage, and the sequencer's
# gated group_x[3] loads group_x[4]'s data. Alone, the gated fault ends undecided in the
# paired proof, so the ungated one gives the counterexample.
def broken_registers(arguments):
    text = pathlib.Path(arguments.input).read_text()
    text = borrow_data(text, "u_pass_through.second_data[5]", "u_pass_through.first_data[5]")
    text = borrow_data(text, "u_sequencer.group_x[3]", "u_sequencer.group_x[4]")
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: pass_in_data[5] skips its first stage, u_sequencer.group_x[3] loads group_x[4]'s data")


# Netlist whose packer's presenting flag ignores the reset. Synthesis folds the synchronous
# reset into the gates before the flop, and some of them also feed other registers, so
# the gates between the reset tree and its D input are copied with their reset pins at
# the idle level, and only the flop takes the copy.
def broken_reset(arguments):
    text = pathlib.Path(arguments.input).read_text()
    outputs = {"Y", "CON", "SN"}
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for found in re.finditer(r"^ (\w+) (\\\S+ |\w+) ?\(([^;]*)\);", text, re.M):
        cell, name, body = found.group(1), found.group(2).strip(), found.group(3)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs or pin in ("Q", "QN", "GCLK") or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append(name)

    # Reset tree from the synchronizer, with the level each net takes in reset
    roots = [net for net, (name, pin) in driver.items() if name == "\\u_reset_sync.u_bypass"]
    if len(roots) != 1:
        sys.exit("broken_inputs.py: reset synchronizer output not found")
    asserted = {roots[0]: 1}
    pending = [roots[0]]
    while pending:
        net = pending.pop()
        for name in loads[net]:
            cell, pins = cells[name]
            if re.match(r"(BUF|INV|HB)", cell) and pins["Y"] not in asserted:
                asserted[pins["Y"]] = asserted[net] ^ cell.startswith("INV")
                pending.append(pins["Y"])

    # Gates of the flop's data cone that the reset reaches
    flops = [name for name in cells if name.startswith("\\u_packer.presenting$")]
    if len(flops) != 1:
        sys.exit("broken_inputs.py: register u_packer.presenting not found")
    flop = flops[0]
    reached = {}
    def reaches(net):
        if net in asserted:
            return True
        if net not in reached:
            reached[net] = False
            name, pin = driver.get(net, (None, None))
            if pin in outputs:
                cell, pins = cells[name]
                reached[net] = any([reaches(source) for source_pin, source in pins.items() if source_pin not in outputs])
        return reached[net]
    data = cells[flop][1]["D"]
    if data in asserted or not reaches(data):
        sys.exit("broken_inputs.py: no gate between the reset tree and u_packer.presenting")
    gates = sorted({driver[net][0] for net, hit in reached.items() if hit})

    # Copies, each reached net replaced by its copy and each reset net by its idle level
    copy = {name: f"unreset_{index}" for index, name in enumerate(gates)}
    def connection(net):
        if net in asserted:
            return "1'b0" if asserted[net] else "1'b1"
        if net in reached and reached[net]:
            name, pin = driver[net]
            return f"{copy[name]}_{pin}"
        return net + " " if net.startswith("\\") else net
    lines = []
    tied = 0
    for name in gates:
        cell, pins = cells[name]
        lines += [f" wire {copy[name]}_{pin};" for pin in pins if pin in outputs]
        tied += sum(1 for pin, net in pins.items() if pin not in outputs and net in asserted)
        ports = ",\n    ".join(f".{pin}({copy[name] + '_' + pin if pin in outputs else connection(net)})"
                               for pin, net in pins.items())
        lines.append(f" {cell} {copy[name]} ({ports});")
    text = replace_once(text, r"(" + re.escape(flop) + r"\s+\((?:[^;])*?\.D\()([^)]*)(\))",
                        lambda found: found.group(1) + connection(data) + found.group(3), "data input of presenting")
    text = replace_once(text, r"^(?= \w+ (?:\\\S+ |\w+) ?\()", "\n".join(lines) + "\n", "first cell of the netlist")
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: u_packer.presenting ignores the reset ({len(gates)} gates copied, {tied} reset pins tied off)")


# Floorplan DEF without its top tenth of rows, which shrinks the core
def broken_floorplan(arguments):
    text = pathlib.Path(arguments.input).read_text()
    rows = [int(found.group(1)) for found in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    limit = min(rows) + 0.9 * (max(rows) - min(rows))
    kept = [line for line in text.split("\n")
            if not (line.startswith("ROW ") and int(line.split()[4]) > limit)]
    pathlib.Path(arguments.output).write_text("\n".join(kept))
    print(f"{arguments.output}: {len(text.split(chr(10))) - len(kept)} rows above {limit / 1000:.1f} um left out")


# Layout scripts whose placement routes signals up to M8
def broken_flow(arguments):
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for script in pathlib.Path(arguments.input).glob("*.tcl"):
        text = script.read_text()
        if script.name == "place.tcl":
            text = replace_once(text, r"-signal M2-M7", "-signal M2-M8", "the placement's signal layers")
        (output / script.name).write_text(text)
    print(f"{output}: placement routes signals on M2 to M8")


# RTL whose packer no longer resets its presenting flag
def broken_rtl(arguments):
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for source in pathlib.Path(arguments.input).glob("*.sv"):
        text = source.read_text()
        if source.name == "asrc_packer.sv":
            text = replace_once(text, r"^\s*presenting <= 1'b0;\n", "", "the reset of presenting")
        (output / source.name).write_text(text)
    print(f"{output}: the packer's presenting flag has no reset")


# Hold buffer table with 600 more buffers on scan links, over any bound that the base
# may have, and without its SRAM pin rows
def broken_hold_table(arguments):
    lines = pathlib.Path(arguments.input).read_text().splitlines()
    scan_rows = [index for index, line in enumerate(lines) if line.startswith("scan_link,")]
    if not scan_rows or not any(line.startswith("sram_pin,") for line in lines):
        sys.exit(f"broken_inputs.py: no scan_link or sram_pin row in {arguments.input}")
    kind, unit, buffers = lines[scan_rows[0]].split(",")
    lines[scan_rows[0]] = f"{kind},{unit},{int(buffers) + 600}"
    functional_rows = [index for index, line in enumerate(lines) if line.startswith("functional,")]
    if not functional_rows:
        sys.exit(f"broken_inputs.py: no functional row in {arguments.input}")
    kind, functional_unit, buffers = lines[functional_rows[0]].split(",")
    lines[functional_rows[0]] = f"{kind},{functional_unit},{int(buffers) + 500}"
    kept = [line for line in lines if not line.startswith("sram_pin,")]
    pathlib.Path(arguments.output).write_text("\n".join(kept) + "\n")
    print(f"{arguments.output}: 600 more scan-link buffers in {unit}, 500 more at functional ends in "
          f"{functional_unit}, no sram_pin row")


# Netlist of the collared design: the pass-through's bit 6 loads the output of lane 0's
# even-bank shadow bit 0, so that a functional register reads a collar in every mode
def broken_collar_reader(arguments):
    text = pathlib.Path(arguments.input).read_text()
    shadow = re.search(r"\\g_lane\[0\]\.u_lane\.g_slice\[0\]\.u_even\.shadow\[0\]\$\S*\s+\((?:[^;])*?\.QN?\(([^)]*)\)", text)
    if not shadow:
        sys.exit("broken_inputs.py: shadow register of lane 0's even bank, bit 0, not found")
    text = replace_once(text, r"(\\u_pass_through\.second_data\[6\]\$\S*\s+\((?:[^;])*?\.D\()([^)]*)(\))",
                        lambda found: found.group(1) + shadow.group(1) + found.group(3), "second stage of bit 6")
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: u_pass_through.second_data[6] loads lane 0's even-bank shadow bit 0")


# RTL whose history banks read the shadow register at scan_mode 0 and the macro at 1
def broken_collar_rtl(arguments):
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for source in pathlib.Path(arguments.input).glob("*.sv"):
        text = source.read_text()
        if source.name == "asrc_sram_256x32.sv":
            text = replace_once(text, r"^(\s*assign read_data = scan_mode \? )shadow : macro_read_data;",
                                r"\1macro_read_data : shadow;", "the history bank's read-data select")
        (output / source.name).write_text(text)
    print(f"{output}: the history banks read the shadow register with scan_mode at 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["chains", "def", "floorplan", "flow", "flavours", "hold-csv", "netlist", "registers",
                                         "reset", "rtl", "signoff-report", "collar-reader", "collar-rtl"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains", help="scan chain listing of the flow")
    arguments = parser.parse_args()
    makers = {"chains": broken_chains, "def": broken_def, "floorplan": broken_floorplan, "flow": broken_flow, "flavours": broken_flavours,
              "hold-csv": broken_hold_table, "netlist": broken_netlist, "registers": broken_registers,
              "reset": broken_reset, "rtl": broken_rtl,
              "signoff-report": broken_signoff_report, "collar-reader": broken_collar_reader,
              "collar-rtl": broken_collar_rtl}
    makers[arguments.kind](arguments)


if __name__ == "__main__":
    main()
