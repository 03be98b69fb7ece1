"""The chain test: a load of 0011 repeated and its unload, fault-simulated over both shifts.

Link and scan-enable faults are simulated cycle by cycle with rst_n at 1, SE at 1 where the
fault leaves it, and the functional inputs unknown. A link fault changes only its own chain,
so it runs with that chain's flops alone. A scan-enable fault also runs the D and ENA logic of
the flops and gates that it reaches. The power-up value of one flop that it reaches, the one
nearest its scan_out, is carried as a named unknown, simulated once as 0 and once as 1, and
the fault counts only when both show a known difference at the strobes.

A stuck clock freezes its flops at a power-up value that is unknown but constant. During the
load the cells between the frozen flop nearest scan_out and scan_out fill with that value,
so every unload strobe of the chain shows the same function of it, the polarity being fixed
by the links between that flop and the port. A chain whose good unload strobes both 0 and 1
therefore shows a certain difference whatever the frozen value is, and only such a chain
credits the fault. A fault on a clock buffer's input or a gate's CLK pin stops that cell's
output alone, not the other loads of its input net.
"""

import numpy as np

from .faults import CHAIN_CLOCK, CHAIN_ENABLE, CHAIN_LINK
from .patterns import Sources, responses
from .stil import load_string, unload_string

SHIFT_CONTROLS = {"scan_mode": 1, "scan_en": 1, "rst_n": 1}


def shift_stimulus(design, model, chain_test_loads, next_loads, unknown_inputs=()):
    """Per-cycle input values (0, 1, 2) over a load and the unload that overlaps the next load,
    and per-cycle expected scan_out values (2 = not compared)."""
    longest = max(len(chain.cells) for chain in design.chains)
    cycles = 2 * longest
    names = list(model.input_nodes)
    column = {name: k for k, name in enumerate(names)}
    values = np.zeros((cycles, len(names)), dtype=np.int8)
    for name in unknown_inputs:
        values[:, column[name]] = 2
    for name, value in SHIFT_CONTROLS.items():
        values[:, column[name]] = value
    strobes = np.full((cycles, len(design.chains)), 2, dtype=np.int8)
    for c, chain in enumerate(design.chains):
        pad = longest - len(chain.cells)
        first = "0" * pad + chain_test_loads[c]
        second = "0" * pad + (next_loads[c] if next_loads else "0" * len(chain.cells))
        for t in range(longest):
            values[t, column[chain.port_in]] = int(first[t])
            values[longest + t, column[chain.port_in]] = int(second[t])
        stored = [int(chain_test_loads[c][len(chain.cells) - 1 - k]) ^ chain.cell_parity[k]
                  for k in range(len(chain.cells))]
        expected = unload_string(chain, stored)
        for t, letter in enumerate(expected):
            strobes[longest + t, c] = {"L": 0, "H": 1, "X": 2}[letter]
    return names, values, strobes


def enable_downstream(design, net):
    """SE and TE pins that a net of the scan-enable tree reaches."""
    pins = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in design.loads.get(current, []):
            if load == "port" or isinstance(load, tuple):
                continue
            if load.cell.index in design.enable_cells:
                pending.append(design.buffer_pins(load.cell)[1].net)
            elif load.name == "SE":
                pins.append(load)
    return pins


def reached_pins(design, pin):
    """SE and TE pins that a scan-enable fault on this pin drives."""
    if pin.name == "SE" and not pin.output and pin.cell.index not in design.enable_cells:
        return [pin]
    return enable_downstream(design, pin.net)


def named_flop(design, reached, chain_place):
    """The reached flop nearest its scan_out, or None."""
    flops = [target.cell.index for target in reached if target.cell.base.startswith("SDFH")]
    if not flops:
        return None
    return max(flops, key=lambda f: (chain_place[f], -f))


def fault_extras(model, reached):
    """Nodes whose logic a run must evaluate for the reached pins: the D of each broken
    flop and the ENA of each gate whose test enable drops."""
    extra = []
    for target in reached:
        if target.cell.base.startswith("ICG"):
            extra.append(model.gate_inputs[model.enable_gate[target.cell.index]][0])
        else:
            extra.append(model.gate_inputs[model.next_gate[target.cell.index]][0])
    return extra


def shift_gates(design, model):
    """Gates of the scan-enable tree and every gate enable, and per chain the gates of its
    links, scan_out and the next state of its flops."""
    enable_seeds = [model.always_on] + [model.gate_inputs[g][1] for g in model.enable_gate.values()]
    enables = _cone(model, model.enable_gate.values(), enable_seeds)
    per_chain = []
    for chain in design.chains:
        seeds = [model.output_nodes[chain.port_out]]
        gates = []
        for flop in chain.cells:
            gate = model.next_gate[flop]
            gates.append(gate)
            ins = model.gate_inputs[gate]
            seeds.extend([ins[1], ins[2]])
        per_chain.append(_cone(model, gates, seeds))
    return enables, per_chain


def clock_downstream(design, net):
    """Flops and SRAM clock pins behind a clock net."""
    flops, srams = [], []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in design.loads.get(current, []):
            if load == "port":
                continue
            if isinstance(load, tuple):
                srams.append(load)
                continue
            cell = load.cell
            if cell.index in design.clock_cells:
                pending.append(design.buffer_pins(cell)[1].net)
            elif cell.base.startswith("ICG") and load.name == "CLK":
                pending.append(design.pin(cell, "GCLK").net)
            elif load.name == "CLK":
                flops.append(cell.index)
    return flops, srams


def _cone(model, gates, nodes):
    """Gates plus every gate in the fan-in of the given nodes."""
    result = set(gates)
    stack = list(nodes)
    seen = set()
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        gate = model.gate_of_node.get(node)
        if gate is not None and gate not in result:
            result.add(gate)
            stack.extend(model.gate_inputs[gate])
        elif gate is not None:
            stack.extend(model.gate_inputs[gate])
    return result


def chain_of_links(design):
    """Chain index of every flop and link cell."""
    owner = {}
    for chain in design.chains:
        for flop in chain.cells:
            owner[flop] = chain.index
            for cell in design.link_of_flop[flop][1]:
                owner[cell.index] = chain.index
        for cell in chain.out_cells:
            owner[cell.index] = chain.index
    return owner


def simulate(design, model, simulator, faults, sim_index, chain_test_loads, next_loads, unknown_inputs=(),
             sram_value=None, only=None):
    """Returns per collapsed chain-test fault: the first strobe cycle that shows it (or -1),
    and how it was credited. sram_value 0 or 1 holds every SRAM's read data at that value
    through the shift instead of unknown; only limits the run to the given faults."""
    names, values, strobes = shift_stimulus(design, model, chain_test_loads, next_loads, unknown_inputs)
    pi_nodes = [model.input_nodes[name] for name in names]
    if sram_value is not None:
        pi_nodes = pi_nodes + list(model.sram_data_nodes)
        held = np.full((values.shape[0], len(model.sram_data_nodes)), sram_value, dtype=np.int8)
        values = np.concatenate([values, held], axis=1)
    flop_nodes = [model.flop_node[f.index] for f in design.flops]
    next_nodes = [model.next_node[f.index] for f in design.flops]
    out_nodes = [model.output_nodes[chain.port_out] for chain in design.chains]

    # the scan-enable tree and every gate enable, shared by all runs
    enables, per_chain = shift_gates(design, model)
    every = set(enables)
    for gates in per_chain:
        every |= gates

    flop_position = {f.index: k for k, f in enumerate(design.flops)}
    chain_place = {cell: k for chain in design.chains for k, cell in enumerate(chain.cells)}
    owner = chain_of_links(design)
    groups = {}        # chain index or None -> (faults, extras, named)
    clock_faults = []
    for fault in faults.collapsed:
        fault = int(fault)
        if only is not None and fault not in only:
            continue
        category = faults.category[fault]
        if category == CHAIN_CLOCK:
            clock_faults.append(fault)
            continue
        if category not in (CHAIN_LINK, CHAIN_ENABLE):
            continue
        pin = faults.pin_of(fault)
        extra = []
        name = -1
        key = None
        if category == CHAIN_LINK:
            # a link fault changes the shift of its own chain only
            key = owner.get(pin.cell.index)
        else:
            reached = reached_pins(design, pin)
            # One flop's power-up value is named: the reached flop nearest its scan_out, so that
            # the cells behind it shift normally. The other reached flops stay unknown, which
            # can only hide a difference.
            flop = named_flop(design, reached, chain_place)
            if flop is not None:
                name = flop_position[flop]
            extra = fault_extras(model, reached)
        group = groups.setdefault(key, ([], [], []))
        group[0].append(fault)
        group[1].append(extra)
        group[2].append(name)

    result = {}
    for key in sorted(groups, key=lambda k: -1 if k is None else k):
        simulated, extras, named = groups[key]
        always = sorted(every if key is None else enables | per_chain[key])
        # faults that name an unknown share their words, which run twice
        order = sorted(range(len(simulated)), key=lambda k: named[k] >= 0)
        simulated = [simulated[k] for k in order]
        extras = [extras[k] for k in order]
        named = [named[k] for k in order]
        # a chain's own run keeps the state of its own flops only, the others stay unknown
        if key is None:
            state, following = flop_nodes, next_nodes
        else:
            cells = design.chains[key].cells
            state = [model.flop_node[cell] for cell in cells]
            following = [model.next_node[cell] for cell in cells]
        first = simulator.shift(pi_nodes, values, state, following, out_nodes, strobes, always,
                                [sim_index[f] for f in simulated], extras, named)
        result.update({fault: (int(cycle), "simulation") for fault, cycle in zip(simulated, first)})

    # stuck clocks: every unload strobe of a chain with a frozen flop shows one unknown value
    longest = max(len(chain.cells) for chain in design.chains)
    chain_of_flop = {cell: chain.index for chain in design.chains for cell in chain.cells}
    certain = []
    for chain in design.chains:
        column = [int(v) for v in strobes[longest:, chain.index]]
        known = [t for t, v in enumerate(column) if v != 2]
        other = [t for t in known if column[t] != column[known[0]]] if known else []
        certain.append(longest + other[0] if other else -1)
    frozen_behind = {}
    for fault in clock_faults:
        pin = faults.pin_of(fault)
        cell = pin.cell
        if cell.base.startswith("SDFH"):
            frozen = [cell.index]
        else:
            # a fault on an input pin stops that cell's output only, not the other loads of its net
            if pin.output:
                net = pin.net
            elif cell.base.startswith("ICG"):
                net = design.pin(cell, "GCLK").net
            else:
                net = design.buffer_pins(cell)[1].net
            if net is None:
                result[fault] = (-1, "unconnected")
                continue
            if net not in frozen_behind:
                frozen_behind[net] = clock_downstream(design, net)[0]
            frozen = frozen_behind[net]
        if not frozen:
            result[fault] = (-1, "sram clock")
            continue
        cycles = [certain[chain_of_flop[flop]] for flop in frozen if certain[chain_of_flop[flop]] >= 0]
        result[fault] = (min(cycles) if cycles else -1, "named unknown")
    return result


def sequence(design, model, simulator, faults, sim_index, chain_test_loads, patterns, count, candidates,
             unknown_inputs=(), sram_value=None):
    """The chain test followed by the first `count` capture patterns, each loaded, captured and
    unloaded, fault-simulated as one sequence of clock cycles with every gate evaluated. A fault
    that changes the shift and that no strobe of the chain test shows for certain can still show
    after a capture has set the flops that the broken shift left unknown (a capture with rst_n
    at 0 sets every reset flop). Returns per candidate fault the pattern whose unload first shows
    it, or -1. The expected unloads are the pattern file's, with unknown_inputs at X where the
    figure with the ports unknown is made. sram_value 0 or 1 holds every SRAM's read data at
    that value in the faulty machine, the expected unloads staying the pattern file's."""
    count = min(count, len(patterns))
    candidates = sorted(candidates)
    if not candidates or not count:
        return {fault: -1 for fault in candidates}
    chains = design.chains
    longest = max(len(chain.cells) for chain in chains)
    names = list(model.input_nodes)
    column = {name: k for k, name in enumerate(names)}
    position = {flop.index: k for k, flop in enumerate(design.flops)}
    used = patterns.subset(list(range(count)))
    sources = Sources(model, design.flops, unknown_inputs)
    captured = responses(simulator, sources, used, [], [model.next_node[f.index] for f in design.flops])[1]
    cycles = longest + count * (longest + 1) + longest
    values = np.zeros((cycles, len(names)), dtype=np.int8)
    for name, value in SHIFT_CONTROLS.items():
        values[:, column[name]] = value
    for name in unknown_inputs:
        values[:, column[name]] = 2
    strobes = np.full((cycles, len(chains)), 2, dtype=np.int8)
    owner = np.full(cycles, -1, dtype=np.int32)

    def shift(start, loads, unload_of, unloads):
        for c, chain in enumerate(chains):
            data = "0" * (longest - len(chain.cells)) + loads[c]
            for t in range(longest):
                values[start + t, column[chain.port_in]] = int(data[t])
            if unloads is not None:
                for t, letter in enumerate(unloads[c]):
                    strobes[start + t, c] = {"L": 0, "H": 1, "X": 2}[letter]
        if unloads is not None:
            owner[start:start + longest] = unload_of

    def cells_of(chain):
        return [position[cell] for cell in chain.cells]

    chain_unloads = [unload_string(chain, [int(chain_test_loads[c][len(chain.cells) - 1 - k]) ^ chain.cell_parity[k]
                                           for k in range(len(chain.cells))]) for c, chain in enumerate(chains)]
    shift(0, chain_test_loads, -1, None)
    start = longest
    previous = (0, chain_unloads)
    for p in range(count):
        loads = [load_string(chain, used.loads[p, cells_of(chain)]) for chain in chains]
        shift(start, loads, previous[0], previous[1])
        start += longest
        row = used.inputs[p].copy()
        values[start] = row
        for name in unknown_inputs:
            values[start, column[name]] = 2
        start += 1
        previous = (p + 1, [unload_string(chain, captured[p, cells_of(chain)]) for chain in chains])
    shift(start, ["0" * len(chain.cells) for chain in chains], previous[0], previous[1])

    pi_nodes = [model.input_nodes[name] for name in names]
    if sram_value is not None:
        pi_nodes = pi_nodes + list(model.sram_data_nodes)
        held = np.full((cycles, len(model.sram_data_nodes)), sram_value, dtype=np.int8)
        values = np.concatenate([values, held], axis=1)
    flop_nodes = [model.flop_node[f.index] for f in design.flops]
    next_nodes = [model.next_node[f.index] for f in design.flops]
    out_nodes = [model.output_nodes[chain.port_out] for chain in chains]
    chain_place = {cell: k for chain in chains for k, cell in enumerate(chain.cells)}
    named = []
    for fault in candidates:
        pin = faults.pin_of(fault)
        name = -1
        if faults.category[fault] == CHAIN_ENABLE:
            flop = named_flop(design, reached_pins(design, pin), chain_place)
            if flop is not None:
                name = position[flop]
        named.append(name)
    order = sorted(range(len(candidates)), key=lambda k: named[k] >= 0)
    candidates = [candidates[k] for k in order]
    named = [named[k] for k in order]
    every_gate = list(range(len(model.gate_node)))
    first = simulator.shift(pi_nodes, values, flop_nodes, next_nodes, out_nodes, strobes, every_gate,
                            [sim_index[f] for f in candidates], [[] for _ in candidates], named)
    return {fault: (int(owner[cycle]) if cycle >= 0 else -1) for fault, cycle in zip(candidates, first)}


def reads_own_chain(design, model, faults, fault):
    """True where a flop that a scan-enable fault breaks has a D input that reads a cell behind
    it on its own chain: those cells hold the flop's own earlier outputs, unknown since power-up,
    so no three-valued simulation of any shift can make its next value known."""
    pin = faults.pin_of(fault)
    if faults.category[fault] != CHAIN_ENABLE:
        return False
    reached = reached_pins(design, pin)
    place = {cell: (chain.index, k) for chain in design.chains for k, cell in enumerate(chain.cells)}
    node_flop = {model.flop_node[f.index]: f.index for f in design.flops}
    for target in reached:
        cell = target.cell.index
        if cell not in place:
            continue
        chain_index, position = place[cell]
        stack = [model.gate_inputs[model.next_gate[cell]][0]]
        seen = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in node_flop:
                other = place.get(node_flop[node])
                if other and other[0] == chain_index and other[1] > position:
                    return True
                continue
            gate = model.gate_of_node.get(node)
            if gate is not None:
                stack.extend(model.gate_inputs[gate])
    return False
