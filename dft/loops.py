"""Loop faults of the chain test, settled by an argument that holds for every power-up state.

A scan-enable fault that drops SE in the shift makes each flop it reaches capture its D.
Where such a flop's D reads cells behind it on its own chain, a three-valued simulation keeps
the loop unknown whatever the shift carries. Take the broken flop F nearest scan_out, at
position p of a chain of n cells, and suppose that the unload matches the good machine up to
some strobe. Every value that F held from cycle u0 = longest - n + 1 + p on has then been
strobed, so it was good, and the cells behind F hold only those values shifted on. If no
other broken flop's output reaches F's D cone, every cell that the D reads at a cycle s with
s - j >= u0 for each cell j places behind F is good, and F's next value is the good machine's
D at s, two-valued. Where that differs from the good machine's shift value and reaches
scan_out before the unload ends, the assumption fails at that strobe at the latest, so the
chain test shows a difference for every power-up state.
"""

import numpy as np

from .chain import fault_extras, reached_pins, shift_gates, shift_stimulus
from .design import FLOP_PREFIX, GATE_PREFIX

HEADER = ["instance", "pin", "value", "flop", "chain", "position", "cycle", "d_value", "shift_value",
          "strobe_cycle"]


class Credit:
    __slots__ = ("fault", "flop", "chain", "position", "cycle", "d_value", "shift_value", "strobe_cycle")

    def __init__(self, fault, flop, chain, position, cycle, d_value, shift_value, strobe_cycle):
        self.fault = fault
        self.flop = flop
        self.chain = chain
        self.position = position
        self.cycle = cycle
        self.d_value = d_value
        self.shift_value = shift_value
        self.strobe_cycle = strobe_cycle


class Loops:
    def __init__(self, design, model, faults):
        self.design = design
        self.model = model
        self.faults = faults
        self.place = {cell: (chain.index, k) for chain in design.chains for k, cell in enumerate(chain.cells)}
        self.node_flop = {model.flop_node[f.index]: f.index for f in design.flops}
        self.longest = max(len(chain.cells) for chain in design.chains)
        self.reads_cache = {}
        self.below = {}
        for flop in design.flops:
            gate = design.flop_gate[flop.index]
            while gate is not None:
                self.below.setdefault(gate, []).append(flop.index)
                gate = design.gate_source[gate]

    def d_node(self, flop):
        return self.model.gate_inputs[self.model.next_gate[flop]][0]

    def reads(self, flop):
        """Flops whose outputs the D input of a flop reads through logic."""
        if flop not in self.reads_cache:
            model = self.model
            found = set()
            stack = [self.d_node(flop)]
            seen = set()
            while stack:
                node = stack.pop()
                if node in seen:
                    continue
                seen.add(node)
                if node in self.node_flop:
                    found.add(self.node_flop[node])
                    continue
                gate = model.gate_of_node.get(node)
                if gate is not None:
                    stack.extend(model.gate_inputs[gate])
            self.reads_cache[flop] = frozenset(found)
        return self.reads_cache[flop]

    def broken(self, fault):
        """Flops whose SE the fault drops, and flops behind a gate whose test enable it drops."""
        reached = reached_pins(self.design, self.faults.pin_of(fault))
        enable = {t.cell.index for t in reached if t.cell.base.startswith(FLOP_PREFIX)}
        gated = set()
        for target in reached:
            if target.cell.base.startswith(GATE_PREFIX):
                gated.update(self.below.get(target.cell.index, ()))
        return reached, enable, gated

    def candidates(self, fault):
        """The flops that the argument may name for a fault, each with the cells behind it that
        its D reads, as distances from it: the broken flop nearest scan_out on each chain, if
        its own SE is broken and its clock runs, and if no other broken flop's output reaches
        its D cone (review row C1)."""
        _, enable, gated = self.broken(fault)
        broken = enable | gated
        by_chain = {}
        for flop in broken:
            chain, position = self.place[flop]
            by_chain.setdefault(chain, []).append(position)
        for positions in by_chain.values():
            positions.sort()
        reached = set()
        for chain, positions in by_chain.items():
            cells = self.design.chains[chain].cells
            for k, start in enumerate(positions):
                end = positions[k + 1] if k + 1 < len(positions) else len(cells)
                reached.update(cells[start:end])
        result = []
        for chain, positions in by_chain.items():
            position = positions[-1]
            flop = self.design.chains[chain].cells[position]
            if flop not in enable or flop in gated:
                continue
            # cells behind the nearest broken flop are reached only from it
            others = reached - set(self.design.chains[chain].cells[position:])
            reads = self.reads(flop)
            if reads & others:
                continue
            behind = [self.place[cell][1] - position for cell in reads
                      if self.place[cell][0] == chain and self.place[cell][1] >= position]
            result.append((flop, max(behind, default=0)))
        return result

    def good_values(self, simulator, flops, chain_loads, next_loads, unknown_inputs=()):
        """Good machine's D and next state of each flop at every cycle of the chain test."""
        model = self.model
        names, values, _ = shift_stimulus(self.design, model, chain_loads, next_loads, unknown_inputs)
        pi_nodes = [model.input_nodes[name] for name in names]
        flop_nodes = [model.flop_node[f.index] for f in self.design.flops]
        next_nodes = [model.next_node[f.index] for f in self.design.flops]
        watch = [self.d_node(flop) for flop in flops] + [model.next_node[flop] for flop in flops]
        result = simulator.shift_good(pi_nodes, values, flop_nodes, next_nodes, watch)
        return result[:, :len(flops)], result[:, len(flops):]

    def credit(self, simulator, candidates, chain_loads, next_loads, unknown_inputs=()):
        """Credits for the faults whose argument holds, keyed by fault."""
        named = {fault: self.candidates(fault) for fault in candidates}
        flops = sorted({flop for entries in named.values() for flop, _ in entries})
        if not flops:
            return {}
        column = {flop: k for k, flop in enumerate(flops)}
        d_values, shift_values = self.good_values(simulator, flops, chain_loads, next_loads, unknown_inputs)
        credits = {}
        for fault, entries in named.items():
            best = None
            for flop, reach in entries:
                chain, position = self.place[flop]
                length = len(self.design.chains[chain].cells)
                first = self.longest - length + 1 + position + reach
                last = self.longest + position - 1
                d = d_values[first:last + 1, column[flop]]
                g = shift_values[first:last + 1, column[flop]]
                hits = np.nonzero((d != 2) & (g != 2) & (d != g))[0]
                if not len(hits):
                    continue
                cycle = first + int(hits[0])
                strobe = cycle + length - position
                if best is None or strobe < best.strobe_cycle:
                    best = Credit(fault, flop, chain, position, cycle, int(d_values[cycle, column[flop]]),
                                  int(shift_values[cycle, column[flop]]), strobe)
            if best is not None:
                credits[fault] = best
        return credits

    def check(self, simulator, sim_index, credits, chain_loads, next_loads, words, seed):
        """Runs each credited fault through the chain test from words x 64 random power-up
        states, two-valued. Returns the latest first difference of each fault (-1: some state
        showed none, -2: the run met an unknown)."""
        design, model = self.design, self.model
        names, values, strobes = shift_stimulus(design, model, chain_loads, next_loads)
        enables, per_chain = shift_gates(design, model)
        always = set(enables)
        for gates in per_chain:
            always |= gates
        extras = []
        for credit in credits:
            reached = reached_pins(design, self.faults.pin_of(credit.fault))
            extra = fault_extras(model, reached)
            # a stuck pin on a flop's QN or D path also needs that flop's own cone
            extra.append(self.d_node(credit.flop))
            extras.append(extra)
        return simulator.shift_random(
            [model.input_nodes[name] for name in names], values, [model.flop_node[f.index] for f in design.flops],
            [model.next_node[f.index] for f in design.flops], [model.output_nodes[c.port_out] for c in design.chains],
            strobes, sorted(always), model.free_nodes, [sim_index[c.fault] for c in credits], extras, words, seed)


def write(path, design, faults, credits):
    instances = design.netlist.instances
    with open(path, "w") as out:
        out.write("\t".join(HEADER) + "\n")
        for fault in sorted(credits):
            credit = credits[fault]
            pin = faults.pin_of(fault)
            out.write("\t".join(str(v) for v in (
                pin.cell.name, pin.name, fault % 2, instances[credit.flop].name, credit.chain, credit.position,
                credit.cycle, credit.d_value, credit.shift_value, credit.strobe_cycle)) + "\n")


def read(path, design, faults):
    """Credits of a file, each with the representative of its fault."""
    by_name = {instance.name: instance for instance in design.netlist.instances}
    credits = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(parts)} fields")
            instance, pin_name, value, flop = parts[:4]
            if instance not in by_name or flop not in by_name:
                raise ValueError(f"{path}:{number}: no cell {instance} or {flop} in the netlist")
            pin = design.cell_pins[by_name[instance].index].get(pin_name)
            if pin is None:
                raise ValueError(f"{path}:{number}: no pin {instance}/{pin_name}")
            fault = int(faults.representative[2 * pin.index + int(value)])
            numbers = [int(v) for v in parts[4:]]
            credits.append((number, Credit(fault, by_name[flop].index, *numbers)))
    return credits
