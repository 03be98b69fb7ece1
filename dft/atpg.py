"""Stuck-at pattern generator for the full-scan block."""

import argparse
import glob
import json
import os
import sys
import time

import numpy as np

from . import design as design_module
from . import liberty, netlist, stil
from .model import Model
from .patterns import PatternSet, Sources, responses

CHAIN_TEST_WORD = "0011"


def log(message):
    print(message, flush=True)


def load_design(args):
    library = liberty.Library()
    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    if not paths:
        raise SystemExit(f"FAIL no Liberty file matches {args.liberty}")
    for path in paths:
        library.read(path)
    gates = netlist.Netlist(args.netlist)
    order = netlist.read_port_order(args.ports_from, gates.module) if args.ports_from else None
    return design_module.Design(gates, library, args.macros, order)


def random_patterns(model, flops, count, seed, reset_weight):
    """Uniform random inputs and loads, with the test-mode controls held and rst_n mostly high."""
    rng = np.random.default_rng(seed)
    names = list(model.input_nodes)
    patterns = PatternSet(names, len(flops))
    inputs = rng.integers(0, 2, size=(count, len(names)), dtype=np.int8)
    column = {name: k for k, name in enumerate(names)}
    inputs[:, column["scan_mode"]] = 1
    inputs[:, column["scan_en"]] = 0
    inputs[:, column["rst_n"]] = (rng.random(count) < reset_weight).astype(np.int8)
    loads = rng.integers(0, 2, size=(count, len(flops)), dtype=np.int8)
    patterns.add(inputs, loads)
    return patterns


def chain_test_loads(design):
    loads = []
    for chain in design.chains:
        text = (CHAIN_TEST_WORD * (len(chain.cells) // len(CHAIN_TEST_WORD) + 1))[:len(chain.cells)]
        loads.append(text)
    return loads


def stored_from_load(chain, text):
    length = len(chain.cells)
    return [int(text[length - 1 - c]) ^ chain.cell_parity[c] for c in range(length)]


def write_stil(path, design, model, simulator, patterns, source_name, annotations):
    flops = design.flops
    position = {flop.index: k for k, flop in enumerate(flops)}
    sources = Sources(model, flops)
    output_nodes = [model.output_nodes[bit] for bit in design.outputs]
    next_nodes = [model.next_node[flop.index] for flop in flops]
    outputs, captured = responses(simulator, sources, patterns, output_nodes, next_nodes)
    writer = stil.Writer(design, source_name)
    input_column = {name: k for k, name in enumerate(patterns.input_names)}
    chain_test = chain_test_loads(design)
    unloads = [[stil.unload_string(chain, stored_from_load(chain, text))
                for chain, text in zip(design.chains, chain_test)]]
    captures = []
    for p in range(len(patterns)):
        pi = "".join(str(int(patterns.inputs[p, input_column[bit]])) for bit in writer.inputs)
        po = "".join("LHX"[v] for v in outputs[p])
        loads = []
        unload = []
        for chain in design.chains:
            cells = [position[c] for c in chain.cells]
            loads.append(stil.load_string(chain, patterns.loads[p, cells]))
            unload.append(stil.unload_string(chain, captured[p, cells]))
        captures.append((pi, po, loads))
        unloads.append(unload)
    writer.write(path, chain_test, captures, unloads, annotations)
    return outputs, captured


def annotations_for(design, patterns):
    longest = max(len(chain.cells) for chain in design.chains)
    return [
        f"Chains shorter than {longest} cells carry their data at their own length.",
        "A reader pads such a load at its start with 0 and such an unload at its end with X.",
        "Pattern 0 is the chain test; patterns 1 and later each have one capture.",
        f"{len(patterns)} capture patterns, {len(design.chains)} chains, {len(design.flops)} scan cells.",
    ]


def command_generate(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    design = load_design(args)
    log(f"netlist {args.netlist}: {len(design.netlist.instances)} cells, {len(design.flops)} flops, "
        f"{len(design.gates)} clock gates, {len(design.macros)} macros, {len(design.chains)} chains")
    if args.chains:
        problems = design.check_listing(args.chains)
        for problem in problems:
            log(f"FAIL chain listing: {problem}")
        if problems:
            return 1
        log(f"chains agree with {args.chains}")
    model = Model(design)
    from .model import Simulator
    simulator = Simulator(model, [], args.library, args.threads)
    patterns = random_patterns(model, design.flops, args.random, args.seed, args.reset_weight)
    patterns.save(os.path.join(args.out, "patterns.npz"))
    path = os.path.join(args.out, "asrc_slice.stil")
    write_stil(path, design, model, simulator, patterns, os.path.basename(args.netlist),
               annotations_for(design, patterns))
    log(f"wrote {path} ({len(patterns) + 1} patterns) in {time.time() - started:.1f} s")
    return 0


def common_arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or glob, repeatable")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_256x32", "fakeram_256x128"])
    parser.add_argument("--ports-from", help="Verilog file whose module header gives the port order")
    parser.add_argument("--library", required=True, help="compiled fault simulator (.so)")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", required=True)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dft.atpg")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate")
    common_arguments(generate)
    generate.add_argument("--chains", help="the flow's chain listing, compared with the traced chains")
    generate.add_argument("--random", type=int, default=64)
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--reset-weight", type=float, default=0.875,
                          help="share of random patterns with rst_n high")
    args = parser.parse_args(argv)
    if args.command == "generate":
        return command_generate(args)
    return 2


if __name__ == "__main__":
    sys.exit(main())
