"""Stuck-at faults on every standard-cell pin, their collapsing and where each is judged.

Collapsing rule: a net with one load makes its driver pin and that load pin equivalent
(same stuck value); an input stuck at a value that forces a one-output cell's output to a
constant (from its truth table) is equivalent to that output stuck at the constant, which
also takes buffers and inverters through. Sequential cells and two-output cells are not
collapsed through. Every figure is given on the uncollapsed list, each fault taking its
class's result.

Fill, tap and decap cells carry no faults; the router does not write them to the netlist,
and the design reader drops any that it finds.

Where a fault is judged: faults that change the shift go to the chain test (the clock
network, the links from a flop's QN or scan_in to the next SI or scan_out, and a stuck value
that drives an SE or TE pin to 0 in shift); every other fault, SE and TE stuck-at-1 included,
has no effect in shift and is judged by capture patterns on chains that shift correctly.
"""

import collections

import numpy as np

from .design import FLOP_PREFIX, GATE_PREFIX

CAPTURE, CHAIN_LINK, CHAIN_ENABLE, CHAIN_CLOCK = "capture", "link", "scan enable", "clock"
FUNCTIONAL_CONSTANTS = {"scan_mode": 0, "scan_en": 0}


class FaultList:
    def __init__(self, design, model):
        self.design = design
        self.model = model
        pins = design.pins
        self.count = 2 * len(pins)
        self.sites = []
        self.pin_site = []
        for pin in pins:
            self.pin_site.append(model.site(pin))
        self._categories()
        self._collapse()

    def pin_of(self, fault):
        return self.design.pins[fault // 2]

    def describe(self, fault):
        pin = self.pin_of(fault)
        return f"{pin.cell.name}/{pin.name} stuck-at-{fault % 2}"

    # Which test judges each fault
    def _categories(self):
        d = self.design
        enable_parity = {"scan_en": False}
        pending = ["scan_en"]
        while pending:
            net = pending.pop()
            for load in d.loads.get(net, []):
                if load == "port" or isinstance(load, tuple):
                    continue
                if load.cell.index in d.enable_cells:
                    inverted = d.is_buffer(load.cell)
                    out = d.buffer_pins(load.cell)[1].net
                    enable_parity[out] = enable_parity[net] ^ inverted
                    pending.append(out)
        self.enable_parity = enable_parity
        link_pins = set()
        for chain in d.chains:
            for flop in chain.cells:
                link_pins.add(d.pin(d.netlist.instances[flop], "SI").index)
                link_pins.add(d.pin(d.netlist.instances[flop], "QN").index)
        for index in d.link_cells:
            for pin in d.cell_pins[index].values():
                link_pins.add(pin.index)
        category = []
        for pin in d.pins:
            cell = pin.cell
            site = self.pin_site[pin.index]
            if site[0] == "clock":
                kinds = (CHAIN_CLOCK, CHAIN_CLOCK)
            elif pin.index in link_pins:
                kinds = (CHAIN_LINK, CHAIN_LINK)
            elif cell.index in d.enable_cells or pin.name == "SE" and (
                    cell.base.startswith(FLOP_PREFIX) or cell.base.startswith(GATE_PREFIX)):
                parity = enable_parity[pin.net]
                # stuck at the pin's own shift value leaves the shift alone
                shift_value = 1 ^ parity
                kinds = tuple(CAPTURE if value == shift_value else CHAIN_ENABLE for value in (0, 1))
            else:
                kinds = (CAPTURE, CAPTURE)
            category.extend(kinds)
        self.category = category

    # Equivalence classes
    def _collapse(self):
        d = self.design
        parent = list(range(self.count))

        def find(x):
            while parent[x] != x:
                parent[x] = parent[parent[x]]
                x = parent[x]
            return x

        def union(a, b):
            ra, rb = find(a), find(b)
            if ra != rb:
                if ra < rb:
                    parent[rb] = ra
                else:
                    parent[ra] = rb

        for net, source in d.driver.items():
            if source == "port" or isinstance(source, tuple):
                continue
            loads = d.loads.get(net, [])
            if len(loads) == 1 and not isinstance(loads[0], (str, tuple)):
                for value in (0, 1):
                    union(2 * source.index + value, 2 * loads[0].index + value)
        for cell in d.logic:
            functions = d.library.functions[cell.base]
            if len(functions) != 1 or not functions[0].inputs:
                continue
            function = functions[0]
            count = len(function.inputs)
            table = function.table
            out = d.pin(cell, function.output)
            for k, name in enumerate(function.inputs):
                for value in (0, 1):
                    outputs = {(table >> m) & 1 for m in range(1 << count) if ((m >> k) & 1) == value}
                    if len(outputs) == 1:
                        union(2 * d.pin(cell, name).index + value, 2 * out.index + outputs.pop())
        self.representative = np.array([find(x) for x in range(self.count)], dtype=np.int64)
        for fault in range(self.count):
            rep = self.representative[fault]
            if self.category[fault] != self.category[rep]:
                raise ValueError(f"{self.describe(fault)} ({self.category[fault]}) is collapsed with "
                                 f"{self.describe(rep)} ({self.category[rep]})")
        self.collapsed = np.unique(self.representative)

    # Simulator sites of the collapsed faults outside the clock network: (kind, data, value)
    def simulator_sites(self):
        sites = []
        index = {}
        for fault in self.collapsed:
            site = self.pin_site[fault // 2]
            if site[0] == "clock":
                continue
            index[int(fault)] = len(sites)
            sites.append((site[0], site[1], int(fault % 2)))
        return sites, index


def constant_values(model, simulator, constants):
    """Three-valued values of every node with only the named inputs set."""
    nodes = np.array([model.input_nodes[name] for name in constants] or [0], dtype=np.int32)
    zeros = np.array([0 if value else 1 for value in constants.values()] or [0], dtype=np.uint64)
    ones = np.array([1 if value else 0 for value in constants.values()] or [0], dtype=np.uint64)
    if not constants:
        zeros[:] = 0
    simulator.good(nodes, zeros, ones)
    every = np.arange(len(model.node_names), dtype=np.int32)
    value0, value1 = simulator.values(every)
    result = np.full(len(every), 2, dtype=np.int8)
    result[(value0 & np.uint64(1)).astype(bool)] = 0
    result[(value1 & np.uint64(1)).astype(bool)] = 1
    return result


def observable_nodes(model, constant, seeds=None):
    """Nodes with a path to an observation point or an SRAM input pin that no constant side
    input stops. A fault seen only at an SRAM is left to the solver, not called blocked.
    Given seeds, only those nodes and the SRAM input pins observe, and a flop whose output
    becomes observable adds its own next state, which is how the functional mode sees."""
    functions = model.functions
    cache = {}

    def sensitizable(gate, position):
        function = model.gate_function[gate]
        ins = model.gate_inputs[gate]
        fixed = tuple(int(constant[n]) for n in ins)
        key = (function, position, fixed)
        if key in cache:
            return cache[key]
        table = functions[function].table
        count = len(ins)
        result = False
        for m in range(1 << count):
            if (m >> position) & 1:
                continue
            if any(fixed[k] != 2 and ((m >> k) & 1) != fixed[k] for k in range(count) if k != position):
                continue
            if ((table >> m) & 1) != ((table >> (m | (1 << position))) & 1):
                result = True
                break
        cache[key] = result
        return result

    observable = np.zeros(len(model.node_names), dtype=bool)
    if seeds is None:
        observable[model.observed] = True
        observable[model.sram_input_nodes] = True
        for gate in range(len(model.gate_node) - 1, -1, -1):
            if not observable[model.gate_node[gate]]:
                continue
            for position, node in enumerate(model.gate_inputs[gate]):
                if not observable[node] and sensitizable(gate, position):
                    observable[node] = True
        return observable, sensitizable

    next_of_flop_node = {model.flop_node[flop]: node for flop, node in model.next_node.items()}
    pending = sorted(set(seeds) | set(model.sram_input_nodes))
    observable[pending] = True
    while pending:
        node = pending.pop()
        following = next_of_flop_node.get(node)
        if following is not None and not observable[following]:
            observable[following] = True
            pending.append(following)
        gate = model.gate_of_node.get(node)
        if gate is None:
            continue
        for position, source in enumerate(model.gate_inputs[gate]):
            if not observable[source] and sensitizable(gate, position):
                observable[source] = True
                pending.append(source)
    return observable, sensitizable


def functional_view(design, model, simulator):
    """Constants and observable nodes of the functional mode: scan_mode and scan_en at 0,
    the outputs other than scan_out observed, and a flop observed only where its output is."""
    constant = constant_values(model, simulator, FUNCTIONAL_CONSTANTS)
    seeds = [model.output_nodes[bit] for bit in design.outputs if not bit.startswith("scan_out[")]
    observable, sensitizable = observable_nodes(model, constant, seeds)
    return constant, observable, sensitizable


def fanout_nodes(model, sources):
    """Nodes that the given nodes reach through logic, themselves included."""
    reached = np.zeros(len(model.node_names), dtype=bool)
    reached[list(sources)] = True
    for gate in range(len(model.gate_node)):
        if any(reached[node] for node in model.gate_inputs[gate]):
            reached[model.gate_node[gate]] = True
    return reached


def tied_and_blocked(faults, constant, observable, sensitizable, only=None):
    """Per collapsed fault outside the clock network (or per fault of only): 'tied' or
    'blocked', for those that are."""
    model = faults.model
    result = {}
    for fault in (faults.collapsed if only is None else only):
        fault = int(fault)
        site = faults.pin_site[fault // 2]
        value = fault % 2
        if site[0] == "clock":
            continue
        if site[0] == "stem":
            node = site[1]
            if constant[node] == value:
                result[fault] = "tied"
            elif not observable[node]:
                result[fault] = "blocked"
            continue
        gate, position = site[1][0]
        node = model.gate_inputs[gate][position]
        if constant[node] == value:
            result[fault] = "tied"
        elif not any(observable[model.gate_node[g]] and sensitizable(g, p) for g, p in site[1]):
            result[fault] = "blocked"
    return result
