"""Stuck-at pattern generator for the full-scan block."""

import argparse
import collections
import glob
import json
import os
import sys
import time

import numpy as np

from . import capture, chain, liberty, loops, netlist, report, sat, stil
from . import design as design_module
from . import faults as fault_module
from .model import Model, Simulator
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


def annotations_for(design, patterns, resets):
    longest = max(len(chain.cells) for chain in design.chains)
    reset_line = [f"Patterns 1 to {resets} are reset captures (rst_n 0), with every load "
                  + " and then ".join(str(v) for v in RESET_LOADS[:resets]) + "."] if resets else []
    return [
        f"Chains shorter than {longest} cells carry their data at their own length.",
        "A reader pads such a load at its start with 0 and such an unload at its end with X.",
        "Pattern 0 is the chain test; patterns 1 and later each have one capture.",
    ] + reset_line + [
        f"{len(patterns)} capture patterns, {len(design.chains)} chains, {len(design.flops)} scan cells.",
    ]


TIE_CAUSE = "a tie cell or an unconnected pin"
CAPTURE_CONSTANT = "scan_en = 0 in capture"
RESET_LOADS = (0, 1)    # the stored bit of every flop in the reset patterns 1 and 2
FUNCTIONAL_CONTROLS = ("clk", "rst_n", "scan_mode", "scan_en")
SOLVER_CAUSES = {
    sat.REDUNDANT: "no test with the SRAMs' read data free and their input pins observed",
    sat.SRAM_CONTROL: "a test needs an SRAM's read data",
    sat.SRAM_OBSERVE: "seen only at an SRAM's input pins",
    sat.NOT_RESOLVED: "the solver gave up",
}


def functional_ports(design):
    inputs = [bit for bit in design.inputs
              if bit not in FUNCTIONAL_CONTROLS and not bit.startswith("scan_in[")]
    outputs = [bit for bit in design.outputs if not bit.startswith("scan_out[")]
    return inputs, outputs


def static_classes(model, simulator, faults):
    """Tied and blocked faults, each with the constant that makes it so."""
    steps = [({}, TIE_CAUSE), ({"scan_mode": 1}, "scan_mode = 1"),
             (capture.TEST_CONTROLS, CAPTURE_CONSTANT)]
    result = {}
    for constants, cause in steps:
        constant = fault_module.constant_values(model, simulator, constants)
        observable, sensitizable = fault_module.observable_nodes(model, constant)
        for fault, name in fault_module.tied_and_blocked(faults, constant, observable, sensitizable).items():
            result.setdefault(fault, (name, cause))
    return result


def functional_classes(design, model, simulator, faults, sites, sim_index, static, budget):
    """A fault that a test-mode constant holds or blocks is judged again with scan_mode and
    scan_en at 0, where a flop counts as observed only where its own output is. If it changes
    the function there it is left to the memory test and stays in the denominator. The cause
    says whether that needs an SRAM's read data or its pins."""
    constant, observable, sensitizable = fault_module.functional_view(design, model, simulator)
    candidates = [fault for fault, (_, cause) in static.items() if cause != TIE_CAUSE]
    still = fault_module.tied_and_blocked(faults, constant, observable, sensitizable, candidates)
    open_faults = [fault for fault in candidates if fault not in still]
    observed = [model.output_nodes[bit] for bit in design.outputs if not bit.startswith("scan_out[")]
    observed += [model.next_node[flop.index] for flop in design.flops if observable[model.flop_node[flop.index]]]
    context = sat.Context(model, fault_module.FUNCTIONAL_CONSTANTS, observed)
    sram_fanout = fault_module.fanout_nodes(model, model.sram_data_nodes)
    result = {}
    for fault in open_faults:
        name, cause = static[fault]
        held = "held" if name == "tied" else "blocked"
        outcome, _ = sat.classify(context, sites[sim_index[fault]], budget)
        if outcome == sat.TEST:
            result[fault] = ("memory_test", f"{held} by {cause}, changes the function with scan_mode at 0 "
                                            f"without an SRAM's data")
        elif outcome in (sat.SRAM_CONTROL, sat.SRAM_OBSERVE):
            site = sites[sim_index[fault]]
            nodes = [site[1]] if site[0] == "stem" else [model.gate_inputs[g][k] for g, k in site[1]]
            if any(sram_fanout[node] for node in nodes):
                where = "on an SRAM's read data"
            elif outcome == sat.SRAM_CONTROL:
                where = "selects or gates an SRAM's read data"
            else:
                where = "seen only at an SRAM's input pins with scan_mode at 0"
            result[fault] = ("memory_test", f"{held} by {cause}, {where}")
        elif outcome == sat.NOT_RESOLVED:
            result[fault] = ("not_resolved", f"{held} by {cause}; the solver gave up on it with scan_mode at 0")
        else:
            result[fault] = (name, f"{cause}, and no effect with scan_mode at 0 (solver)")
    for fault in still:
        name, cause = static[fault]
        result[fault] = (name, f"{cause}, and {still[fault]} with scan_mode at 0 too")
    return result, len(open_faults)


def shared_net(design, pin):
    """Whether an input pin shares its net with another input of its cell."""
    if pin.output or pin.net is None:
        return False
    return any(other is not pin and not other.output and other.net == pin.net
               for other in design.cell_pins[pin.cell.index].values())


def judge_credits(design, faults, credits, latest):
    """Messages for the credits that their two-valued runs do not bear out."""
    failures = []
    for credit, cycle in zip(credits, latest):
        where = f"{faults.describe(credit.fault)} on {design.netlist.instances[credit.flop].name}"
        if cycle == -2:
            failures.append(f"{where}: the two-valued run met an unknown")
        elif cycle == -1:
            failures.append(f"{where}: a power-up state shows no difference in the chain test")
        elif cycle > credit.strobe_cycle:
            failures.append(f"{where}: a power-up state first differs at cycle {cycle}, after the credited strobe "
                            f"at cycle {credit.strobe_cycle}")
    return failures


def check_credit_sample(loop_faults, simulator, sim_index, credits, chain_loads, next_loads, count, words, seed):
    """A seeded sample of the credits, each run from words x 64 random power-up states."""
    if not credits or not count:
        return []
    credits = sorted(credits, key=lambda credit: credit.fault)
    chosen = np.random.default_rng(seed).choice(len(credits), size=min(count, len(credits)), replace=False)
    sample = [credits[k] for k in sorted(chosen)]
    latest = loop_faults.check(simulator, sim_index, sample, chain_loads, next_loads, words, seed)
    failures = judge_credits(loop_faults.design, loop_faults.faults, sample, latest)
    for failure in failures:
        log(f"FAIL loop credit {failure}")
    log(f"loop credits: {len(sample) - len(failures)} of {len(sample)} sampled borne out from {64 * words} random "
        f"power-up states each")
    return failures


def command_generate(args):
    started = time.time()
    seconds = {}
    stage = [started]

    def lap(name):
        now = time.time()
        seconds[name] = round(now - stage[0], 1)
        stage[0] = now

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
    faults = fault_module.FaultList(design, model)
    sites, sim_index = faults.simulator_sites()
    simulator = Simulator(model, sites, args.library, args.threads)
    units = design_module.assign_units(design)
    log(f"faults: {faults.count} uncollapsed, {len(faults.collapsed)} collapsed")
    lap("read")

    # test-mode constants, and what the held faults do in functional mode
    static = static_classes(model, simulator, faults)
    functional, judged = functional_classes(design, model, simulator, faults, sites, sim_index, static, args.budget)
    changing = sum(1 for name, _ in functional.values() if name not in ("tied", "blocked"))
    log(f"test-mode constants: {len(static)} collapsed faults tied or blocked; {judged} of them are neither with "
        f"scan_mode at 0, where the solver finds {changing} that change the function")
    lap("constants")

    functional_inputs, functional_outputs = functional_ports(design)

    # capture targets
    targets = [int(f) for f in faults.collapsed
               if faults.category[f] == fault_module.CAPTURE and int(f) not in static]
    target_sites = np.array([sim_index[f] for f in targets], dtype=np.int32)
    site_fault = {sim_index[f]: f for f in targets}
    source = capture.RandomSource(model.input_nodes, len(design.flops), args.seed, args.reset_weight)
    sources = Sources(model, design.flops)
    kept, alive = capture.random_phase(simulator, sources, target_sites, source, args.random,
                                       args.quiet_batches, log)
    lap("random")

    solver_classes = {}
    patterns = kept
    statistics = {}
    if args.solver and len(alive):
        site_map = {int(k): sites[int(k)] for k in alive}
        solved, solver_classes, statistics = capture.solver_phase(
            model, simulator, sources, site_map, alive, source, args.budget, args.threads, args.seed, log)
        patterns = PatternSet(kept.input_names, len(design.flops))
        patterns.add(kept.inputs, kept.loads)
        patterns.add(solved.inputs, solved.loads)
        lap("solver")
        before = len(patterns)
        patterns = capture.reverse_compaction(simulator, sources, patterns, target_sites)
        log(f"compaction: {before} patterns to {len(patterns)}")
        lap("compaction")

    # Capture patterns 1 and 2 are resets with the functional inputs 0 and rst_n at 0, so that the
    # flops that a broken shift leaves unknown are set again before the next unload: pattern 1
    # with every load 0, pattern 2 with every load 1, whose shift gives the adders behind a
    # broken link known carries and sets the accumulators' clear terms.
    if args.sequence:
        reset = PatternSet(patterns.input_names, len(design.flops))
        row = np.zeros((1, len(patterns.input_names)), dtype=np.int8)
        column = {name: k for k, name in enumerate(patterns.input_names)}
        for name, value in capture.TEST_CONTROLS.items():
            row[0, column[name]] = value
        row[0, column["rst_n"]] = 0
        for value in RESET_LOADS[:args.sequence]:
            reset.add(row, np.full((1, len(design.flops)), value, dtype=np.int8))
        reset.add(patterns.inputs, patterns.loads)
        patterns = reset

    # first detection of every target by the final set, then with the ports unknown
    first = capture.first_detections(simulator, sources, patterns, target_sites, start_number=1)
    capture_pattern = {f: int(p) for f, p in zip(targets, first) if p >= 0}
    observed = sorted(set(model.next_node.values()) |
                      {model.output_nodes[bit] for bit in design.outputs if bit not in functional_outputs})
    simulator.observe(observed)
    blind = Sources(model, design.flops, functional_inputs)
    first_blind = capture.first_detections(simulator, blind, patterns, target_sites, start_number=1)
    simulator.observe(model.observed)
    blind_found = {f for f, p in zip(targets, first_blind) if p >= 0}

    # A fault that the solver proved to have no test with the SRAMs unknown must not be seen by
    # any pattern, so the final set and some fresh random patterns check those proofs.
    proved = np.array(sorted(site for site, name in solver_classes.items() if name != sat.NOT_RESOLVED),
                      dtype=np.int32)
    contradicted = {site for site in proved.tolist() if site_fault[site] in capture_pattern}
    if len(proved):
        checker = capture.RandomSource(model.input_nodes, len(design.flops), args.seed + 1, args.reset_weight)
        inputs, loads = checker.fill(args.proof_check)
        fresh = PatternSet(checker.names, len(design.flops))
        fresh.add(inputs, loads)
        seen = capture.first_detections(simulator, sources, fresh, proved)
        contradicted |= {int(site) for site, p in zip(proved, seen) if p >= 0}
    for site in sorted(contradicted):
        log(f"FAIL solver class {solver_classes[site]} of {faults.describe(site_fault[site])}, "
            f"which a pattern detects")
    lap("final simulation")

    # The chain test as the pattern file applies it: the functional inputs at 0 through the
    # load, and its unload overlapping the first capture pattern's load. With the functional
    # inputs unknown it gives the chain test's share of the ports-unknown figure.
    position = {flop.index: k for k, flop in enumerate(design.flops)}
    chain_loads = chain_test_loads(design)
    next_loads = [stil.load_string(c, patterns.loads[0, [position[f] for f in c.cells]])
                  for c in design.chains] if len(patterns) else None
    chain_result = chain.simulate(design, model, simulator, faults, sim_index, chain_loads, next_loads)
    chain_blind = chain.simulate(design, model, simulator, faults, sim_index, chain_loads, next_loads,
                                 functional_inputs)
    chain_found = sum(1 for cycle, _ in chain_result.values() if cycle >= 0)
    blind_chain = {f for f, (cycle, _) in chain_blind.items() if cycle >= 0}
    log(f"chain test: {chain_found} of {len(chain_result)} collapsed faults seen, "
        f"{len(blind_chain)} with the functional inputs unknown")
    lap("chain test")
    # Faults that change the shift and that the chain test leaves open, run through the chain
    # test and the first capture patterns as one sequence
    missed = {f for f, (cycle, how) in chain_result.items() if cycle < 0 and how == "simulation"}
    blind_missed = {f for f, (cycle, how) in chain_blind.items() if cycle < 0 and how == "simulation"}
    sequence_pattern = {}
    if args.sequence:
        found = chain.sequence(design, model, simulator, faults, sim_index, chain_loads, patterns, args.sequence,
                               missed)
        sequence_pattern = {f: p for f, p in found.items() if p >= 0}
        # with the ports unknown, only the faults that the sequence or the chain test shows matter
        shown = set(sequence_pattern) | {f for f, (cycle, _) in chain_result.items() if cycle >= 0}
        found = chain.sequence(design, model, simulator, faults, sim_index, chain_loads, patterns, args.sequence,
                               blind_missed & shown, functional_inputs)
        blind_chain |= {f for f, p in found.items() if p >= 0}
        log(f"sequence of the chain test and {args.sequence} capture patterns: {len(sequence_pattern)} of "
            f"{len(missed)} faults left seen, {sum(1 for p in found.values() if p >= 0)} of {len(found)} "
            f"with the functional inputs unknown")
        missed -= set(sequence_pattern)
        lap("sequence")
    # Loop faults that the argument over every power-up state settles, each credit written
    # down and a sample of them simulated two-valued from random power-up states
    loop_faults = loops.Loops(design, model, faults)
    credits = loop_faults.credit(simulator, sorted(f for f in missed if faults.category[f] == fault_module.CHAIN_ENABLE),
                                 chain_loads, next_loads)
    blind_credits = loop_faults.credit(simulator, sorted(credits), chain_loads, next_loads, functional_inputs)
    blind_chain |= set(blind_credits)
    missed -= set(credits)
    loops.write(os.path.join(args.out, "loop_credits.tsv"), design, faults, credits)
    log(f"loop argument: {len(credits)} faults credited to the chain test, {len(blind_credits)} with the "
        f"functional inputs unknown")
    credit_failures = check_credit_sample(loop_faults, simulator, sim_index, list(credits.values()), chain_loads,
                                          next_loads, args.credit_check, args.credit_states, args.seed)
    lap("loop argument")

    # A fault that the chain test shows once the SRAMs' read data is held at 0 or at 1 has a
    # test only with that data set.
    chain_sram = set()
    for value in (0, 1):
        if args.sequence:
            held = chain.sequence(design, model, simulator, faults, sim_index, chain_loads, patterns,
                                  args.sequence, missed - chain_sram, sram_value=value)
            chain_sram |= {f for f, p in held.items() if p >= 0}
        else:
            held = chain.simulate(design, model, simulator, faults, sim_index, chain_loads, next_loads,
                                  sram_value=value, only=missed - chain_sram)
            chain_sram |= {f for f, (cycle, _) in held.items() if cycle >= 0}
    log(f"chain test: {len(chain_sram)} of {len(missed)} faults left seen with the SRAMs' read data held")
    lap("SRAM-held runs")

    # one class per collapsed fault
    result = {}
    for fault in faults.collapsed:
        fault = int(fault)
        if fault in capture_pattern:
            result[fault] = ("capture", capture_pattern[fault], "")
        elif fault in chain_result and chain_result[fault][0] >= 0:
            result[fault] = ("chain", 0, "")
        elif fault in sequence_pattern:
            number = sequence_pattern[fault]
            result[fault] = ("chain" if number == 0 else "capture", number, "")
        elif fault in credits:
            result[fault] = ("chain", 0, "")
        elif fault in static and not (fault in chain_result and static[fault][1] == CAPTURE_CONSTANT):
            # scan_en at 0 holds in capture only, while a fault that changes the shift is judged in it
            if fault in functional:
                result[fault] = (functional[fault][0], None, functional[fault][1])
            else:
                result[fault] = (static[fault][0], None, static[fault][1])
        elif fault in chain_result:
            how = chain_result[fault][1]
            if how == "sram clock":
                result[fault] = ("sram_observe", None, "clock of an SRAM only")
            elif fault in chain_sram:
                result[fault] = ("sram_control", None, "the chain test or the sequence after it shows it only "
                                                       "with an SRAM's read data held")
            elif chain.reads_own_chain(design, model, faults, fault):
                result[fault] = ("not_resolved", None, "no certain difference: the broken flop's D reads "
                                                       "cells behind it on its chain")
            else:
                result[fault] = ("not_resolved", None, "no certain difference in the chain test")
        else:
            site = sim_index.get(fault)
            if site in solver_classes:
                name = solver_classes[site]
                cause = SOLVER_CAUSES[name]
                if site in statistics.get("unconfirmed_faults", ()):
                    cause = "the solver's test was not confirmed by fault simulation"
                result[fault] = (name, None, cause)
            else:
                result[fault] = ("not_resolved", None, "not targeted by the solver")

    records = []
    credited = 0
    blind_counts = collections.Counter()
    for fault in range(faults.count):
        representative = int(faults.representative[fault])
        name, pattern, cause = result[representative]
        pin = faults.pin_of(fault)
        records.append({"instance": pin.cell.name, "pin": pin.name, "value": fault % 2, "class": name,
                        "pattern": pattern, "unit": units.get(pin.cell.index, "unassigned"), "cause": cause,
                        "type": pin.cell.base, "shared": shared_net(design, pin)})
        if representative in credits:
            credited += 1
        if name == "capture" and representative not in sequence_pattern:
            blind_counts["capture" if representative in blind_found else "not seen"] += 1
        elif name == "chain" or representative in sequence_pattern:
            blind_counts[name if representative in blind_chain else "not seen"] += 1
        else:
            blind_counts[name] += 1
    counts = collections.Counter(record["class"] for record in records)
    test_coverage, fault_coverage = report.coverage(counts)
    blind_coverage, _ = report.coverage(blind_counts)
    blind_testable = faults.count - sum(counts[key] for key in report.DENOMINATOR_OUT)
    blind_coverage = 100.0 * (blind_counts["capture"] + blind_counts["chain"]) / blind_testable

    # pattern file and reports
    path = os.path.join(args.out, "asrc_slice.stil")
    patterns.save(os.path.join(args.out, "patterns.npz"))
    write_stil(path, design, model, simulator, patterns, os.path.basename(args.netlist),
               annotations_for(design, patterns, min(args.sequence, len(RESET_LOADS))))
    lap("pattern file")
    report.write_faults(os.path.join(args.out, "faults.tsv"), records)
    report.write_classes(os.path.join(args.out, "classes.rpt"), os.path.basename(args.netlist), records,
                         faults.count, len(faults.collapsed), blind_coverage, (len(credits), credited))
    longest = max(len(c.cells) for c in design.chains)
    vectors = 1 + longest * (len(patterns) + 2) + len(patterns)
    unit_counts = collections.defaultdict(collections.Counter)
    for record in records:
        unit_counts[record["unit"]][record["class"]] += 1
    figures = {
        "netlist": os.path.basename(args.netlist),
        "faults": {"uncollapsed": faults.count, "collapsed": int(len(faults.collapsed))},
        "classes": {name: counts.get(name, 0) for name in report.CLASSES},
        "units": {unit: {name: unit_counts[unit].get(name, 0) for name in report.CLASSES}
                  for unit in sorted(unit_counts)},
        "test_coverage": round(test_coverage, 3),
        "fault_coverage": round(fault_coverage, 3),
        "test_coverage_ports_unknown": round(blind_coverage, 3),
        "not_resolved": {unit: unit_counts[unit]["not_resolved"] for unit in sorted(unit_counts)
                         if unit_counts[unit]["not_resolved"]},
        "left_to_srams": {f"{name}: {cause}": count for (name, cause), count in
                          sorted(report.sram_causes(records).items())},
        "redundant_cells": {unit: sum(kinds.values()) for unit, kinds in sorted(report.redundant_cells(records).items())},
        "redundant_on_shared_inputs": sum(1 for record in records if record["class"] == "redundant" and record["shared"]),
        "loop_credits": {"collapsed": len(credits), "uncollapsed": credited, "checked": min(len(credits), args.credit_check),
                         "failed": len(credit_failures)},
        "patterns": {"chain_test": 1, "capture": len(patterns), "total": len(patterns) + 1},
        "vectors": vectors,
        "test_time_us": round(vectors * stil.PERIOD_NS / 1000.0, 2),
        "seed": args.seed,
        "solver": {key: value for key, value in statistics.items() if key != "unconfirmed_faults"},
        "solver_contradictions": len(contradicted),
        "seconds": seconds,
    }
    seconds["total"] = round(time.time() - started, 1)
    report.write_summary(os.path.join(args.out, "summary.json"), figures)
    log("classes: " + ", ".join(f"{name} {counts.get(name, 0)}" for name in report.CLASSES))
    log(f"test coverage {test_coverage:.3f}%, fault coverage {fault_coverage:.3f}%, "
        f"ports unknown {blind_coverage:.3f}%, {len(patterns) + 1} patterns")
    log(f"wrote {args.out} in {seconds['total']:.0f} s")
    return 1 if contradicted or credit_failures else 0


def command_check_credits(args):
    """The credits of a file, or a seeded sample of them, run two-valued from random power-up
    states through the chain test as the pattern file applies it."""
    design = load_design(args)
    model = Model(design)
    faults = fault_module.FaultList(design, model)
    sites, sim_index = faults.simulator_sites()
    simulator = Simulator(model, sites, args.library, args.threads)
    patterns = PatternSet.load(args.patterns)
    position = {flop.index: k for k, flop in enumerate(design.flops)}
    chain_loads = chain_test_loads(design)
    next_loads = [stil.load_string(c, patterns.loads[0, [position[f] for f in c.cells]]) for c in design.chains]
    entries = loops.read(args.credits, design, faults)
    if not entries:
        print(f"CREDIT CHECK FAIL: no credit in {args.credits}")
        return 1
    if args.sample and args.sample < len(entries):
        chosen = np.random.default_rng(args.seed).choice(len(entries), size=args.sample, replace=False)
        entries = [entries[k] for k in sorted(chosen)]
    credits = [credit for _, credit in entries]
    latest = loops.Loops(design, model, faults).check(simulator, sim_index, credits, chain_loads, next_loads,
                                                      args.states, args.seed)
    failures = 0
    for (line, credit), cycle in zip(entries, latest):
        messages = judge_credits(design, faults, [credit], [cycle])
        for message in messages:
            print(f"FAIL line {line}: {message}")
        if not messages:
            print(f"PASS line {line}: {faults.describe(credit.fault)}, first difference by cycle {cycle} in every "
                  f"state (credited strobe {credit.strobe_cycle})")
        failures += len(messages)
    print(f"CREDIT CHECK {'FAIL' if failures else 'PASS'}: {len(credits)} credits of {args.credits}, "
          f"{64 * args.states} random power-up states each, {failures} failed")
    return 1 if failures else 0


def command_check(args):
    """Class counts of a run against the expected ones."""
    summary = json.load(open(args.summary))
    expected = json.load(open(args.expected))
    problems = []
    for key in ("uncollapsed", "collapsed"):
        if summary["faults"][key] != expected["faults"][key]:
            problems.append(f"{key} faults {summary['faults'][key]}, expected {expected['faults'][key]}")
    for name in report.CLASSES:
        got, want = summary["classes"].get(name), expected["classes"].get(name)
        if got != want:
            problems.append(f"class {name}: {got}, expected {want}")
    if sum(summary["classes"].values()) != summary["faults"]["uncollapsed"]:
        problems.append("the classes do not add up to the uncollapsed faults")
    if summary["patterns"]["capture"] != expected["patterns"]["capture"]:
        problems.append(f"{summary['patterns']['capture']} capture patterns, expected {expected['patterns']['capture']}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"ATPG CHECK {'FAIL' if problems else 'PASS'}: {args.summary}")
    return 1 if problems else 0


def command_detect(args):
    pin = args.pin
    instance, _, name = pin.rpartition("/")
    for fields in report.read_faults(args.faults):
        if fields[0] == instance and fields[1] == name and fields[2] == str(args.value):
            if fields[4] != "-":
                print(f"DETECTED {fields[4]}")
                return 0
            print(fields[3])
            return 1
    print(f"no fault {pin} stuck-at-{args.value} in {args.faults}")
    return 2


def common_arguments(parser, output=True):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or glob, repeatable")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_256x32", "fakeram_256x128"])
    parser.add_argument("--ports-from", help="Verilog file whose module header gives the port order")
    parser.add_argument("--library", required=True, help="compiled fault simulator (.so)")
    parser.add_argument("--threads", type=int, default=8)
    if output:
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
    generate.add_argument("--quiet-batches", type=int, default=4,
                          help="random batches in a row with few new detections before the solver takes over")
    generate.add_argument("--no-solver", dest="solver", action="store_false")
    generate.add_argument("--sequence", type=int, default=2,
                          help="capture patterns, the resets first (at most 2), through which the faults that "
                               "change the shift are simulated after the chain test (0: no reset pattern, "
                               "chain test only)")
    generate.add_argument("--budget", type=int, default=20000, help="solver conflicts per run")
    generate.add_argument("--proof-check", type=int, default=256,
                          help="random patterns run against the faults that the solver found to have no test")
    generate.add_argument("--credit-check", type=int, default=64,
                          help="loop credits run two-valued from random power-up states (0: none)")
    generate.add_argument("--credit-states", type=int, default=2, help="64 random power-up states per unit")
    check = commands.add_parser("check")
    check.add_argument("--summary", required=True)
    check.add_argument("--expected", required=True)
    credit_check = commands.add_parser("check-credits")
    common_arguments(credit_check, output=False)
    credit_check.add_argument("--credits", required=True, help="loop_credits.tsv of a generator run")
    credit_check.add_argument("--patterns", required=True, help="patterns.npz of the same run")
    credit_check.add_argument("--sample", type=int, default=0, help="credits drawn at random (0: all)")
    credit_check.add_argument("--states", type=int, default=2, help="64 random power-up states per unit")
    credit_check.add_argument("--seed", type=int, default=1)
    detect = commands.add_parser("detect")
    detect.add_argument("--faults", required=True)
    detect.add_argument("--pin", required=True, help="INSTANCE/PIN")
    detect.add_argument("--value", type=int, choices=(0, 1), required=True)
    args = parser.parse_args(argv)
    if args.command == "generate":
        return command_generate(args)
    if args.command == "detect":
        return command_detect(args)
    if args.command == "check":
        return command_check(args)
    if args.command == "check-credits":
        return command_check_credits(args)
    return 2


if __name__ == "__main__":
    sys.exit(main())
