#!/usr/bin/env python3
"""Chain positions and polarities of the collar registers, and the macro pin probes, for the collar testbench."""

import argparse
import pathlib
import re
import sys

from layout_files import plain, read_verilog_instances

CHAINS = 8
LANES = 8
SAMPLE_BITS = 16
WORD_BITS = 128
INVERTING_FLOP = re.compile(r"(SDFH|SDFL)")

# History banks first, by lane and parity, then kernel A and B
MACROS = [(f"g_lane[{lane}].u_lane.g_slice[0].u_{bank}", "fakeram7_256x32", 32)
          for lane in range(LANES) for bank in ("even", "odd")]
MACROS += [("u_coef_gen.u_kernel_a", "fakeram_256x128", 128), ("u_coef_gen.u_kernel_b", "fakeram_256x128", 128)]


def fail(message):
    sys.exit(f"collar_table.py: {message}")


def read_listing(path):
    listing = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path} line {number} is not 'CHAIN INSTANCE': {line!r}")
        listing.setdefault(int(fields[0]), []).append(plain(fields[1].strip()))
    if sorted(listing) != list(range(CHAINS)):
        fail(f"{path} has chains {sorted(listing)}, expected 0 to {CHAINS - 1}")
    return listing


def chain_polarities(listing, instances):
    """Per chain and position: inversions from scan_in to the flop's D value, and from there to scan_out."""
    sinks = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN"):
                sinks.setdefault(net, []).append((inst, pin))

    def inversions(net, target):
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            net, count = waiting.pop()
            if net == target:
                return count
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in sinks.get(net, []):
                cell, pins = instances[inst]
                if (inst, pin) == target:
                    return count
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell):
                    waiting.append((pins["Y"], count + bool(re.match(r"(INV|CKINV)", cell))))
        fail(f"no buffer or inverter path from net {net} to {target}")

    polarities = []
    for chain in range(CHAINS):
        flops = listing[chain]
        into = []
        parity = 0
        previous = f"scan_in[{chain}]"
        for name in flops:
            if name not in instances:
                fail(f"{name} of chain {chain} is not in the netlist")
            cell, pins = instances[name]
            if not INVERTING_FLOP.match(cell) or "QN" not in pins:
                fail(f"{name} is a {cell}, not a scan flop with QN alone")
            parity ^= inversions(previous, (name, "SI")) & 1
            into.append(parity)
            # QN drives the next link
            parity ^= 1
            previous = pins["QN"]
        parity ^= inversions(previous, f"scan_out[{chain}]") & 1
        out = [bit ^ parity for bit in into]
        polarities.append((into, out))
    return polarities


def bits_literal(width, bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{width}'h{value:x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan chain listing of the flow")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    instances, _ = read_verilog_instances(arguments.netlist)
    listing = read_listing(arguments.chains)
    polarities = chain_polarities(listing, instances)
    longest = max(len(flops) for flops in listing.values())

    position = {}
    for chain, flops in listing.items():
        for index, name in enumerate(flops):
            position[re.sub(r"\$.*$", "", name)] = (chain, index)

    # Macros and their shadow registers
    for path, cell, _ in MACROS:
        macro = f"{path}.u_macro"
        if macro not in instances or instances[macro][0] != cell:
            fail(f"no {cell} named {macro} in the netlist")
    shadow_rows = []
    for number, (path, _, width) in enumerate(MACROS):
        for bit in range(width):
            name = f"{path}.shadow[{bit}]"
            if name not in position:
                fail(f"shadow flop {name} is on no chain")
            shadow_rows.append((number, bit) + position[name])
    listed_shadows = sum(1 for name in position if ".shadow[" in name)
    if listed_shadows != len(shadow_rows):
        fail(f"the chains hold {listed_shadows} shadow flops, the macros {len(shadow_rows)} bits")

    # Registers that take the read data
    def row(name):
        if name not in position:
            fail(f"{name} is on no chain")
        return position[name]

    word_rows = [row(f"u_coef_gen.word[{bit}]") for bit in range(WORD_BITS)]
    sample_rows = [row(f"g_lane[{lane}].u_lane.sample_operand[{bit}]")
                   for lane in range(LANES) for bit in range(SAMPLE_BITS)]
    select_row = row("u_coef_gen.read_kernel")

    def int_array(name, values):
        return f"localparam int {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};"

    text = ["// Generated by scripts/collar_table.py from the scan chain listing and the netlist",
            f"localparam int MAX_LENGTH = {longest};",
            int_array("CHAIN_LENGTH", [len(listing[chain]) for chain in range(CHAINS)]),
            f"localparam bit [MAX_LENGTH-1:0] INVERT_IN [{CHAINS}] = '{{"
            + ", ".join(bits_literal(longest, into) for into, _ in polarities) + "};",
            f"localparam bit [MAX_LENGTH-1:0] INVERT_OUT [{CHAINS}] = '{{"
            + ", ".join(bits_literal(longest, out) for _, out in polarities) + "};",
            f"localparam int SHADOW_FLOPS = {len(shadow_rows)};"]
    for label, column in (("MACRO", 0), ("BIT", 1), ("CHAIN", 2), ("POSITION", 3)):
        text.append(int_array(f"SHADOW_{label}", [entry[column] for entry in shadow_rows]))
    text += [int_array("WORD_CHAIN", [entry[0] for entry in word_rows]),
             int_array("WORD_POSITION", [entry[1] for entry in word_rows]),
             int_array("SAMPLE_CHAIN", [entry[0] for entry in sample_rows]),
             int_array("SAMPLE_POSITION", [entry[1] for entry in sample_rows]),
             f"localparam int SELECT_CHAIN = {select_row[0]};",
             f"localparam int SELECT_POSITION = {select_row[1]};",
             "",
             "// Macro pins, and the read data that the bench drives"]
    for number, (path, _, width) in enumerate(MACROS):
        macro = f"dut.\\{path}.u_macro "
        text += [f"assign macro_address[{number}] = {macro}.addr_in;",
                 f"assign macro_enable[{number}] = {macro}.ce_in;",
                 f"assign macro_write[{number}] = {macro}.we_in;",
                 f"assign macro_write_data[{number}] = {macro}.wd_in;",
                 f"initial force {macro}.rd_out = read_data_forced[{number}][{width - 1}:0];"]
    text.append("")
    pathlib.Path(arguments.out).write_text("\n".join(text))
    print(f"{len(MACROS)} macros, {len(shadow_rows)} shadow flops, chains of {min(len(f) for f in listing.values())} "
          f"to {longest} flops")


if __name__ == "__main__":
    main()
