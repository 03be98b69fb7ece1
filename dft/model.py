"""Gate model of one capture cycle, the shared ground of fault simulation and the solver."""

import collections
import ctypes
import os

import numpy as np

from .design import FLOP_PREFIX, GATE_PREFIX
from .liberty import prime_cover



class Function:
    def __init__(self, name, inputs, table):
        self.name = name
        self.inputs = inputs
        self.table = table
        self.kind = {(1, 0b10): 1, (1, 0b01): 2, (2, 0b1110): 4}.get((inputs, table), 0)
        if name == ("next state",):
            self.kind = 3
        self.on = prime_cover(table, inputs)
        full = (1 << (1 << inputs)) - 1
        self.off = prime_cover(full & ~table, inputs)


def _table(count, rule):
    table = 0
    for minterm in range(1 << count):
        bits = [(minterm >> k) & 1 for k in range(count)]
        if rule(bits):
            table |= 1 << minterm
    return table


class Model:
    """Nodes are nets outside the clock network, plus one enable node per clock gate and one
    next-state node per flop. Gates are listed in topological order."""

    def __init__(self, design):
        self.design = design
        self.node_names = []
        self.node_of_net = {}
        self.functions = []
        self.function_index = {}
        self.gate_node, self.gate_function, self.gate_inputs = [], [], []
        self.gate_cell = []                     # instance index, or -1 for the enable and next-state gates
        self.gates_of_cell = collections.defaultdict(list)
        self.node_kind = []                     # 'gate', 'input', 'flop', 'free'
        self._build()

    def node(self, name, kind="gate"):
        if name in self.node_of_net:
            return self.node_of_net[name]
        index = len(self.node_names)
        self.node_names.append(name)
        self.node_kind.append(kind)
        self.node_of_net[name] = index
        return index

    def function(self, key, inputs, table):
        if key not in self.function_index:
            self.function_index[key] = len(self.functions)
            self.functions.append(Function(key, inputs, table))
        return self.function_index[key]

    def _build(self):
        d = self.design
        instances = d.netlist.instances
        clock_nets = d.clock_nets

        # sources
        self.input_nodes = {}
        for bit in d.inputs:
            if bit in clock_nets:
                continue
            self.input_nodes[bit] = self.node(bit, "input")
        self.flop_node = {}
        for flop in d.flops:
            net = d.pin(flop, "QN").net
            self.flop_node[flop.index] = self.node(net if net else f"{flop.name}/QN", "flop")
        self.free_nodes = []
        for instance, pin, direction, net in d.macro_pins:
            if direction == "output" and net:
                self.free_nodes.append(self.node(net, "free"))
        self.sram_data_nodes = sorted(set(self.free_nodes))
        self.floating = self.node("<floating>", "free")
        self.free_nodes.append(self.floating)
        for net in d.undriven:
            self.free_nodes.append(self.node(net, "free"))

        pending = []    # (instance, CellFunction) for logic outside the clock network
        for cell in d.logic:
            if cell.index in d.clock_cells:
                continue
            for function in d.library.functions[cell.base]:
                pending.append((cell, function))

        def input_node(net):
            if net is None:
                return self.floating
            if net.startswith("1'b"):
                return self.node(net, "gate")
            return self.node(net)

        raw = []    # (output node, function id, input nodes, cell index)
        for cell, function in pending:
            nets = [d.pin(cell, name).net for name in function.inputs]
            out = d.pin(cell, function.output).net or f"{cell.name}/{function.output}"
            key = (cell.base, function.output)
            fid = self.function(key, len(function.inputs), function.table)
            raw.append((self.node(out), fid, [input_node(n) for n in nets], cell.index))
        for constant in ("1'b0", "1'b1"):
            if constant in self.node_of_net:
                fid = self.function(("const", constant), 0, 0 if constant == "1'b0" else 1)
                raw.append((self.node_of_net[constant], fid, [], -1))

        # clock gates: enable = ENA | SE, and the parent gate's enable when gates are cascaded
        self.enable_node = {}
        or2 = self.function(("enable", 2), 2, _table(2, lambda b: b[0] or b[1]))
        or2_and = self.function(("enable", 3), 3, _table(3, lambda b: (b[0] or b[1]) and b[2]))
        order = []
        seen = set()

        def visit(index):
            if index in seen:
                return
            parent = d.gate_source[index]
            if parent is not None:
                visit(parent)
            seen.add(index)
            order.append(index)

        for gate in d.gates:
            visit(gate.index)
        for index in order:
            cell = instances[index]
            node = self.node(f"{cell.name}/enable")
            self.enable_node[index] = node
            ins = [input_node(d.pin(cell, "ENA").net), input_node(d.pin(cell, "SE").net)]
            parent = d.gate_source[index]
            if parent is None:
                raw.append((node, or2, ins, index))
            else:
                raw.append((node, or2_and, ins + [self.enable_node[parent]], index))
        self.always_on = self.node("<free-running clock>")
        one = self.function(("const", "1'b1"), 0, 1)
        raw.append((self.always_on, one, [], -1))

        # flops: next state = EN ? (SE ? SI : D) : stored bit, with the stored bit = !QN
        next_state = self.function(("next state",), 5, _table(
            5, lambda b: (b[1] if b[2] else b[0]) if b[3] else 1 - b[4]))
        self.next_node = {}
        for flop in d.flops:
            node = self.node(f"{flop.name}/next")
            self.next_node[flop.index] = node
            gate = d.flop_gate[flop.index]
            enable = self.always_on if gate is None else self.enable_node[gate]
            ins = [input_node(d.pin(flop, name).net) for name in ("D", "SI", "SE")]
            raw.append((node, next_state, ins + [enable, self.flop_node[flop.index]], flop.index))

        # topological order
        driver = {}
        for position, item in enumerate(raw):
            if item[0] in driver:
                raise ValueError(f"node {self.node_names[item[0]]} has two drivers")
            driver[item[0]] = position
        for node, kind in enumerate(self.node_kind):
            if kind == "gate" and node not in driver:
                raise ValueError(f"net {self.node_names[node]} has no driver outside the clock network")
        state = [0] * len(raw)
        ordered = []
        for root in range(len(raw)):
            if state[root]:
                continue
            stack = [(root, 0)]
            while stack:
                position, child = stack.pop()
                if child == 0:
                    if state[position] == 2:
                        continue
                    state[position] = 1
                inputs = raw[position][2]
                while child < len(inputs):
                    source = driver.get(inputs[child])
                    child += 1
                    if source is not None and state[source] != 2:
                        if state[source] == 1:
                            raise ValueError(f"combinational loop through {self.node_names[inputs[child - 1]]}")
                        stack.append((position, child))
                        stack.append((source, 0))
                        break
                else:
                    state[position] = 2
                    ordered.append(position)
        for position in ordered:
            node, fid, ins, cell = raw[position]
            gate = len(self.gate_node)
            self.gate_node.append(node)
            self.gate_function.append(fid)
            self.gate_inputs.append(ins)
            self.gate_cell.append(cell)
        self.gate_of_node = {node: gate for gate, node in enumerate(self.gate_node)}
        for gate, cell in enumerate(self.gate_cell):
            if cell >= 0:
                self.gates_of_cell[cell].append(gate)
        self.next_gate = {flop: self.gate_of_node[node] for flop, node in self.next_node.items()}
        self.enable_gate = {gate: self.gate_of_node[node] for gate, node in self.enable_node.items()}

        # observation points: every flop's next state and every output port
        self.output_nodes = {}
        for bit in d.outputs:
            if bit not in self.node_of_net:
                raise ValueError(f"output {bit} has no driver outside the clock network")
            self.output_nodes[bit] = self.node_of_net[bit]
        self.observed = sorted(set(self.next_node.values()) | set(self.output_nodes.values()))
        self.sram_input_nodes = sorted({self.node_of_net[net] for instance, pin, direction, net in d.macro_pins
                                        if direction == "input" and net and net in self.node_of_net})

    # Where a fault on a pin acts in the model: ('stem', node), ('branch', [(gate, position)])
    # or ('clock', None) for the clock network
    def site(self, pin):
        d = self.design
        cell = pin.cell
        if cell.base.startswith(FLOP_PREFIX):
            if pin.name == "CLK":
                return ("clock", None)
            if pin.name == "QN":
                return ("stem", self.flop_node[cell.index])
            position = {"D": 0, "SI": 1, "SE": 2}[pin.name]
            return ("branch", [(self.next_gate[cell.index], position)])
        if cell.base.startswith(GATE_PREFIX):
            if pin.name in ("CLK", "GCLK"):
                return ("clock", None)
            return ("branch", [(self.enable_gate[cell.index], {"ENA": 0, "SE": 1}[pin.name])])
        if cell.index in d.clock_cells:
            return ("clock", None)
        functions = d.library.functions[cell.base]
        if pin.output:
            net = pin.net or f"{cell.name}/{pin.name}"
            return ("stem", self.node_of_net[net])
        position = functions[0].inputs.index(pin.name)
        return ("branch", [(g, position) for g in self.gates_of_cell[cell.index]])


class Simulator:
    """The compiled fault simulator, loaded with ctypes."""

    def __init__(self, model, sites, library_path, threads):
        self.model = model
        self.threads = threads
        self.lib = ctypes.CDLL(os.path.abspath(library_path))
        lib = self.lib
        lib.fs_create.restype = ctypes.c_void_p
        lib.fs_levels.argtypes = [ctypes.c_void_p]
        self.sites = sites
        gates = len(model.gate_node)
        input_start = np.zeros(gates + 1, dtype=np.int32)
        flat = []
        for g, ins in enumerate(model.gate_inputs):
            input_start[g + 1] = input_start[g] + len(ins)
            flat.extend(ins)
        if max((len(ins) for ins in model.gate_inputs), default=0) > 32:
            raise ValueError("a gate has more than 32 inputs")
        functions = model.functions
        on_start = np.zeros(len(functions) + 1, dtype=np.int32)
        off_start = np.zeros(len(functions) + 1, dtype=np.int32)
        ones, zeros = [], []
        # on primes first, then off primes, in one array
        for f, function in enumerate(functions):
            on_start[f] = len(ones)
            for a, b in function.on:
                ones.append(a)
                zeros.append(b)
            on_start[f + 1] = len(ones)
        base = len(ones)
        for f, function in enumerate(functions):
            off_start[f] = len(ones)
            for a, b in function.off:
                ones.append(a)
                zeros.append(b)
            off_start[f + 1] = len(ones)
        on_start[len(functions)] = base
        self._keep = []
        lib.fs_kind.argtypes = [ctypes.c_void_p, ctypes.c_int]

        def array(values, dtype=np.int32):
            result = np.ascontiguousarray(np.array(values, dtype=dtype))
            self._keep.append(result)
            return result

        stems = array([s[1] if s[0] == "stem" else -1 for s in sites])
        branch_start = np.zeros(len(sites) + 1, dtype=np.int32)
        branch_gate, branch_pos = [], []
        for i, s in enumerate(sites):
            if s[0] == "branch":
                for g, p in s[1]:
                    branch_gate.append(g)
                    branch_pos.append(p)
            branch_start[i + 1] = len(branch_gate)
        values = array([s[2] for s in sites], np.int8)
        self.handle = lib.fs_create(
            ctypes.c_int(len(model.node_names)), ctypes.c_int(gates), ptr(array(model.gate_node)),
            ptr(array(model.gate_function)), ptr(array(input_start)), ptr(array(flat or [0])),
            ctypes.c_int(len(functions)), ptr(array([f.inputs for f in functions])), ptr(array(on_start)),
            ptr(array(off_start)), ptr(array(ones or [0], np.uint32)), ptr(array(zeros or [0], np.uint32)),
            ptr(array([f.kind for f in functions])), ctypes.c_int(len(model.observed)), ptr(array(model.observed)), ctypes.c_int(len(sites)), ptr(stems),
            ptr(array(branch_start)), ptr(array(branch_gate or [0])), ptr(array(branch_pos or [0])), ptr(values))
        demoted = [f.name for k, f in enumerate(functions)
                   if f.kind and lib.fs_kind(ctypes.c_void_p(self.handle), ctypes.c_int(k)) != f.kind]
        if demoted:
            raise ValueError(f"direct evaluation disagrees with the prime cover for {demoted}")

    def good(self, source_nodes, value0, value1):
        nodes = np.ascontiguousarray(source_nodes, dtype=np.int32)
        v0 = np.ascontiguousarray(value0, dtype=np.uint64)
        v1 = np.ascontiguousarray(value1, dtype=np.uint64)
        self.lib.fs_good(ctypes.c_void_p(self.handle), ctypes.c_int(len(nodes)), ptr(nodes), ptr(v0), ptr(v1))

    def values(self, nodes):
        nodes = np.ascontiguousarray(nodes, dtype=np.int32)
        v0 = np.zeros(len(nodes), dtype=np.uint64)
        v1 = np.zeros(len(nodes), dtype=np.uint64)
        self.lib.fs_values(ctypes.c_void_p(self.handle), ctypes.c_int(len(nodes)), ptr(nodes), ptr(v0), ptr(v1))
        return v0, v1

    def observe(self, nodes):
        nodes = np.ascontiguousarray(nodes, dtype=np.int32)
        self.lib.fs_observe(ctypes.c_void_p(self.handle), ctypes.c_int(len(nodes)), ptr(nodes))

    def faults(self, faults, valid):
        faults = np.ascontiguousarray(faults, dtype=np.int32)
        detected = np.zeros(len(faults), dtype=np.uint64)
        if len(faults):
            self.lib.fs_faults(ctypes.c_void_p(self.handle), ctypes.c_int(len(faults)), ptr(faults),
                               ctypes.c_uint64(valid), ptr(detected), ctypes.c_int(self.threads))
        return detected

    def shift(self, pi_nodes, pi_values, flop_nodes, next_nodes, out_nodes, strobes, always, faults, extras,
              named=None):
        cycles = pi_values.shape[0]
        pi_nodes = np.ascontiguousarray(pi_nodes, dtype=np.int32)
        pi_values = np.ascontiguousarray(pi_values, dtype=np.int8)
        flop_nodes = np.ascontiguousarray(flop_nodes, dtype=np.int32)
        next_nodes = np.ascontiguousarray(next_nodes, dtype=np.int32)
        out_nodes = np.ascontiguousarray(out_nodes, dtype=np.int32)
        strobes = np.ascontiguousarray(strobes, dtype=np.int8)
        always = np.ascontiguousarray(always, dtype=np.int32)
        faults = np.ascontiguousarray(faults, dtype=np.int32)
        extra_start = np.zeros(len(faults) + 1, dtype=np.int32)
        flat = []
        for i, nodes in enumerate(extras):
            flat.extend(nodes)
            extra_start[i + 1] = len(flat)
        extra = np.ascontiguousarray(np.array(flat or [0], dtype=np.int32))
        named = np.ascontiguousarray(np.full(len(faults), -1) if named is None else named, dtype=np.int32)
        first = np.full(len(faults), -1, dtype=np.int32)
        if len(faults):
            self.lib.fs_shift(ctypes.c_void_p(self.handle), ctypes.c_int(cycles), ctypes.c_int(len(pi_nodes)),
                              ptr(pi_nodes), ptr(pi_values), ctypes.c_int(len(flop_nodes)), ptr(flop_nodes),
                              ptr(next_nodes), ctypes.c_int(len(out_nodes)), ptr(out_nodes), ptr(strobes),
                              ctypes.c_int(len(always)), ptr(always), ctypes.c_int(len(faults)), ptr(faults),
                              ptr(extra_start), ptr(extra), ptr(named), ptr(first), ctypes.c_int(self.threads))
        return first

    def shift_random(self, pi_nodes, pi_values, flop_nodes, next_nodes, out_nodes, strobes, always, free_nodes,
                     faults, extras, words, seed):
        """Per fault, the latest cycle at which one of words x 64 random power-up states first
        shows a difference, -1 when a state shows none, -2 when the run met an unknown."""
        cycles = pi_values.shape[0]
        pi_nodes = np.ascontiguousarray(pi_nodes, dtype=np.int32)
        pi_values = np.ascontiguousarray(pi_values, dtype=np.int8)
        flop_nodes = np.ascontiguousarray(flop_nodes, dtype=np.int32)
        next_nodes = np.ascontiguousarray(next_nodes, dtype=np.int32)
        out_nodes = np.ascontiguousarray(out_nodes, dtype=np.int32)
        strobes = np.ascontiguousarray(strobes, dtype=np.int8)
        always = np.ascontiguousarray(always, dtype=np.int32)
        free_count = len(free_nodes)
        free_nodes = np.ascontiguousarray(free_nodes if free_count else [0], dtype=np.int32)
        faults = np.ascontiguousarray(faults, dtype=np.int32)
        extra_start = np.zeros(len(faults) + 1, dtype=np.int32)
        flat = []
        for i, nodes in enumerate(extras):
            flat.extend(nodes)
            extra_start[i + 1] = len(flat)
        extra = np.ascontiguousarray(np.array(flat or [0], dtype=np.int32))
        latest = np.full(len(faults), -1, dtype=np.int32)
        if len(faults):
            self.lib.fs_shift_random(
                ctypes.c_void_p(self.handle), ctypes.c_int(cycles), ctypes.c_int(len(pi_nodes)), ptr(pi_nodes),
                ptr(pi_values), ctypes.c_int(len(flop_nodes)), ptr(flop_nodes), ptr(next_nodes),
                ctypes.c_int(len(out_nodes)), ptr(out_nodes), ptr(strobes), ctypes.c_int(len(always)), ptr(always),
                ctypes.c_int(free_count), ptr(free_nodes),
                ctypes.c_int(len(faults)), ptr(faults), ptr(extra_start), ptr(extra), ctypes.c_int(words),
                ctypes.c_uint64(seed), ptr(latest), ctypes.c_int(self.threads))
        return latest

    def shift_good(self, pi_nodes, pi_values, flop_nodes, next_nodes, out_nodes):
        cycles = pi_values.shape[0]
        pi_nodes = np.ascontiguousarray(pi_nodes, dtype=np.int32)
        pi_values = np.ascontiguousarray(pi_values, dtype=np.int8)
        flop_nodes = np.ascontiguousarray(flop_nodes, dtype=np.int32)
        next_nodes = np.ascontiguousarray(next_nodes, dtype=np.int32)
        out_nodes = np.ascontiguousarray(out_nodes, dtype=np.int32)
        result = np.zeros((cycles, len(out_nodes)), dtype=np.int8)
        self.lib.fs_shift_good(ctypes.c_void_p(self.handle), ctypes.c_int(cycles), ctypes.c_int(len(pi_nodes)),
                               ptr(pi_nodes), ptr(pi_values), ctypes.c_int(len(flop_nodes)), ptr(flop_nodes),
                               ptr(next_nodes), ctypes.c_int(len(out_nodes)), ptr(out_nodes), ptr(result))
        return result


def ptr(array):
    return array.ctypes.data_as(ctypes.c_void_p)
