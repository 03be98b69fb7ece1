"""Test generation for one stuck-at fault with a SAT solver, on a dual-rail three-valued encoding.

Every node of the fault's cone has two rails, "known 1" and "known 0". A rail can only be true
where a prime implicant of the gate's function (or of its complement) holds on the input rails,
and every prime is listed, so whatever the solver sets true, three-valued simulation of the same
inputs gives too. A source whose rails are both false is a don't-care of the cube. One encoding
serves the three questions through two selectors: SRAM read data unknown or free, and the SRAM
input pins observed or not.
"""

import gc
import heapq

from pysat.solvers import Solver

from .liberty import prime_cover

SOLVER = "g4"
TEST = "test"
REDUNDANT, SRAM_CONTROL, SRAM_OBSERVE, NOT_RESOLVED = "redundant", "sram_control", "sram_observe", "not_resolved"


def _depends(table, k, count):
    for m in range(1 << count):
        if not (m >> k) & 1 and ((table >> m) & 1) != ((table >> (m | (1 << k))) & 1):
            return True
    return False


class View:
    """A gate function with some inputs held constant: the constant output, or the primes of
    what is left, each a tuple of (position, rail) with rail 0 for a 1 and rail 1 for a 0."""

    def __init__(self, function, held):
        free = [k for k, value in enumerate(held) if value is None]
        base = sum(1 << k for k, value in enumerate(held) if value == 1)
        table = 0
        for m in range(1 << len(free)):
            minterm = base
            for j, k in enumerate(free):
                if (m >> j) & 1:
                    minterm |= 1 << k
            if (function.table >> minterm) & 1:
                table |= 1 << m
        full = (1 << (1 << len(free))) - 1
        self.constant = 0 if table == 0 else 1 if table == full else None
        kept = [j for j in range(len(free)) if _depends(table, j, len(free))]
        self.support = tuple(free[j] for j in kept)

        # table over the support alone
        reduced = 0
        for m in range(1 << len(kept)):
            minterm = sum(1 << kept[j] for j in range(len(kept)) if (m >> j) & 1)
            if (table >> minterm) & 1:
                reduced |= 1 << m
        everything = (1 << (1 << len(kept))) - 1

        def primes(on):
            result = []
            for ones, zeros in prime_cover(on, len(kept)):
                result.append(tuple((self.support[j], 0 if (ones >> j) & 1 else 1)
                                    for j in range(len(kept)) if ((ones | zeros) >> j) & 1))
            return tuple(result)

        self.on = primes(reduced)
        self.off = primes(everything & ~reduced)


class Context:
    """What the encoder needs of the model, in plain lists, with the test-mode constants
    propagated once."""

    def __init__(self, model, fixed_inputs, observed=None):
        nodes = len(model.node_names)
        self.functions = model.functions
        self.gate_function = model.gate_function
        self.gate_inputs = model.gate_inputs
        self.gate_node = model.gate_node
        self.node_kind = model.node_kind
        self.node_gate = [-1] * nodes
        for g, node in enumerate(model.gate_node):
            self.node_gate[node] = g
        self.fanout = [[] for _ in range(nodes)]
        for g, ins in enumerate(model.gate_inputs):
            for n in sorted(set(ins)):
                self.fanout[n].append(g)
        self.observed = bytearray(nodes)
        for n in (model.observed if observed is None else observed):
            self.observed[n] = 1
        self.sram_input = bytearray(nodes)
        for n in model.sram_input_nodes:
            self.sram_input[n] = 1
        self.fixed = {model.input_nodes[name]: value for name, value in fixed_inputs.items()}
        self.views = {}
        self.differs = {}

        # constants of the good machine
        self.constant = [None] * nodes
        for node, value in self.fixed.items():
            self.constant[node] = value
        self.good_view = []
        for g, ins in enumerate(model.gate_inputs):
            view = self.view(model.gate_function[g], tuple(self.constant[n] for n in ins))
            self.good_view.append(view)
            if view.constant is not None:
                self.constant[model.gate_node[g]] = view.constant

    def branch_differs(self, gate, held, faulted, value):
        """Whether a stuck input branch can change the gate's output at all, with inputs on
        one net taken together. Synthesis ties some inputs of one cell to one net, which makes
        a branch fault on one of them redundant in a way that the rails cannot show."""
        ins = self.gate_inputs[gate]
        group = {}
        shape = []
        for k, n in enumerate(ins):
            if held[k] is not None and k not in faulted:
                shape.append(-1 - held[k])
            else:
                shape.append(group.setdefault(n, len(group)))
        key = (self.gate_function[gate], tuple(shape), tuple(sorted(faulted)), value)
        result = self.differs.get(key)
        if result is None:
            table = self.functions[self.gate_function[gate]].table
            result = False
            for m in range(1 << len(group)):
                good = faulty = 0
                for k, index in enumerate(shape):
                    bit = (-1 - index) if index < 0 else (m >> index) & 1
                    good |= bit << k
                    faulty |= (value if k in faulted else bit) << k
                if ((table >> good) ^ (table >> faulty)) & 1:
                    result = True
                    break
            self.differs[key] = result
        return result

    def view(self, function, held):
        key = (function, held)
        view = self.views.get(key)
        if view is None:
            view = self.views[key] = View(self.functions[function], held)
        return view


class Encoder:
    """Clauses of the good and the faulty machine of one fault."""

    def __init__(self, context):
        self.c = context
        self.clauses = []
        self.count = 0
        self.source_rails = {}
        self.sram_rails = []
        self.sram_unknown = self.new()
        self.sram_observed = self.new()
        self.observed_differences = []
        self.sram_targets = 0

    def new(self):
        self.count += 1
        return self.count

    def add(self, literals):
        clause = []
        for literal in literals:
            if literal is True:
                return
            if literal is not False:
                clause.append(literal)
        self.clauses.append(clause)

    def source(self, node):
        one, zero = self.new(), self.new()
        self.clauses.append([-one, -zero])
        if self.c.node_kind[node] == "free":
            self.clauses.append([-self.sram_unknown, -one])
            self.clauses.append([-self.sram_unknown, -zero])
            self.sram_rails.append((node, one, zero))
        else:
            self.source_rails[node] = (one, zero)
        return one, zero

    def rail(self, primes, rails):
        terms = []
        for prime in primes:
            literals = []
            for position, polarity in prime:
                literal = rails[position][polarity]
                if literal is False:
                    break
                if literal is not True:
                    literals.append(literal)
            else:
                if not literals:
                    return True
                terms.append(literals)
        if not terms:
            return False
        if len(terms) == 1 and len(terms[0]) == 1:
            return terms[0][0]
        out = self.new()
        if len(terms) == 1:
            for literal in terms[0]:
                self.clauses.append([-out, literal])
            return out
        clause = [-out]
        for literals in terms:
            if len(literals) == 1:
                clause.append(literals[0])
                continue
            term = self.new()
            for literal in literals:
                self.clauses.append([-term, literal])
            clause.append(term)
        self.clauses.append(clause)
        return out

    def encode(self, site):
        """Builds the clauses; False when no observation point can see the fault."""
        c = self.c
        kind, data, value = site
        stuck = (True, False) if value else (False, True)
        constant = c.constant

        # fanout cone, dropping gates where a test-mode constant masks every cone input
        cone = {}
        branch = {}
        heap = []
        if kind == "stem":
            in_cone = {data}
            heap.extend(c.fanout[data])
        else:
            in_cone = set()
            for g, position in data:
                branch.setdefault(g, set()).add(position)
            heap.extend(branch)
        heapq.heapify(heap)
        queued = set(heap)
        while heap:
            g = heapq.heappop(heap)
            ins = c.gate_inputs[g]
            faulted = branch.get(g, ())
            free = tuple(None if n in in_cone or k in faulted else constant[n] for k, n in enumerate(ins))
            view = c.view(c.gate_function[g], free)
            live = [k for k in view.support if ins[k] in in_cone or k in faulted]
            if not live or faulted and not c.branch_differs(g, free, faulted, value):
                continue
            if kind == "stem" or faulted:
                held = tuple(value if k in faulted or n == data and kind == "stem" else free[k]
                             for k, n in enumerate(ins))
                view = c.view(c.gate_function[g], held)
            cone[g] = (view, sorted({ins[k] for k in live if ins[k] in in_cone}))
            node = c.gate_node[g]
            in_cone.add(node)
            for next_gate in c.fanout[node]:
                if next_gate not in queued:
                    queued.add(next_gate)
                    heapq.heappush(heap, next_gate)
        cone_nodes = sorted(in_cone)
        targets = [n for n in cone_nodes if c.observed[n]]
        sram_targets = [n for n in cone_nodes if c.sram_input[n] and not c.observed[n]]
        if not targets and not sram_targets:
            return False

        # good machine over the fanin of the cone
        wanted = list(cone_nodes)
        for g, (view, _) in cone.items():
            ins = c.gate_inputs[g]
            wanted.extend(ins[k] for k in view.support if ins[k] not in in_cone)
        if kind == "branch":
            g, position = data[0]
            wanted.append(c.gate_inputs[g][position])
        good = {}
        gates = []
        while wanted:
            n = wanted.pop()
            if n in good:
                continue
            if constant[n] is not None:
                good[n] = (True, False) if constant[n] else (False, True)
                continue
            g = c.node_gate[n]
            if g < 0:
                good[n] = self.source(n)
                continue
            good[n] = None
            gates.append(g)
            ins = c.gate_inputs[g]
            wanted.extend(ins[k] for k in c.good_view[g].support)
        gates.sort()
        for g in gates:
            view = c.good_view[g]
            rails = [good.get(n) for n in c.gate_inputs[g]]
            good[c.gate_node[g]] = (self.rail(view.on, rails), self.rail(view.off, rails))

        # faulty machine over the cone
        faulty = {}
        if kind == "stem":
            faulty[data] = stuck
        for g in sorted(cone):
            view = cone[g][0]
            rails = [faulty.get(n) or good.get(n) for n in c.gate_inputs[g]]
            faulty[c.gate_node[g]] = (self.rail(view.on, rails), self.rail(view.off, rails))

        # a difference variable implies a known difference at its node
        difference = {}
        for n in cone_nodes:
            g1, g0 = good[n]
            f1, f0 = faulty[n]
            if (g1 is False or f0 is False) and (g0 is False or f1 is False):
                continue
            var = self.new()
            difference[n] = var
            self.add([-var, g1, g0])
            self.add([-var, f1, f0])
            self.add([-var, _negate(g1), _negate(f1)])
            self.add([-var, _negate(g0), _negate(f0)])

        # the difference runs from the site to an observation point through a chain of
        # differences, which lets the solver prove most untestable faults quickly
        onward = {n: [] for n in difference}
        for g, (view, inputs) in sorted(cone.items()):
            out = difference.get(c.gate_node[g])
            if out is None:
                continue
            back = [difference[n] for n in inputs if n in difference]
            for n in inputs:
                if n in difference:
                    onward[n].append(out)
            if g not in branch:
                self.clauses.append([-out] + back)
        for n, var in difference.items():
            if c.observed[n]:
                continue
            ending = [self.sram_observed] if c.sram_input[n] else []
            self.clauses.append([-var] + onward[n] + ending)
        self.differences = difference
        self.observed_differences = [difference[n] for n in targets if n in difference]
        self.sram_targets = sum(1 for n in sram_targets if n in difference)
        if kind == "stem":
            start = [difference[data]] if data in difference else []
        else:
            start = [difference[c.gate_node[g]] for g in sorted(branch) if c.gate_node[g] in difference]
        detect = self.observed_differences + ([self.sram_observed] if self.sram_targets else [])
        if not start or not detect:
            return False
        self.clauses.append(start)
        self.clauses.append(detect)
        return True


def _negate(literal):
    if literal is True:
        return False
    if literal is False:
        return True
    return -literal


class Run:
    """One fault's encoding in one solver, asked under assumptions."""

    def __init__(self, context, site):
        self.encoder = Encoder(context)
        self.possible = self.encoder.encode(site)
        self.solver = Solver(name=SOLVER, bootstrap_with=self.encoder.clauses) if self.possible else None

    def close(self):
        if self.solver is not None:
            self.solver.delete()

    def ask(self, sram_free, observe_sram, budget):
        """True, False or None (the budget ran out)."""
        if not self.possible:
            return False
        e = self.encoder
        assumptions = [-e.sram_unknown if sram_free else e.sram_unknown]
        if not observe_sram:
            assumptions.append(-e.sram_observed)
        if budget:
            self.solver.conf_budget(budget)
            return self.solver.solve_limited(assumptions=assumptions)
        return self.solver.solve(assumptions=assumptions)

    def cube(self):
        """Source node -> value of the last model, don't-cares left out."""
        model = self.solver.get_model()
        values = {}
        for node, (one, zero) in self.encoder.source_rails.items():
            if model[one - 1] > 0:
                values[node] = 1
            elif model[zero - 1] > 0:
                values[node] = 0
        return values

    def observed_difference(self):
        model = self.solver.get_model()
        return any(model[var - 1] > 0 for var in self.encoder.observed_differences)


def solve(context, site, sram_free, observe_sram, budget):
    """One question: ('sat', cube), ('unsat', None) or ('aborted', None)."""
    run = Run(context, site)
    try:
        result = run.ask(sram_free, observe_sram, budget)
        if result is None:
            return ("aborted", None)
        if not result:
            return ("unsat", None)
        return ("sat", run.cube())
    finally:
        run.close()


def classify(context, site, budget):
    """('test', cube) for a fault with a test while the SRAMs read unknown data, else one of
    the solver's classes and None. The cube maps input and flop output (QN) nodes to values."""
    # A large cone allocates millions of small lists, and the collector's full passes over the
    # model's objects then cost more than the encoding, so it is held off meanwhile.
    collecting = gc.isenabled()
    gc.disable()
    run = Run(context, site)
    try:
        first = run.ask(False, False, budget)
        if first:
            return (TEST, run.cube())
        if first is False and not run.encoder.sram_rails and not run.encoder.sram_targets:
            return (REDUNDANT, None)

        # every SRAM free and observed: no test here proves that none exists
        widest = run.ask(True, True, budget)
        if widest is False:
            return (REDUNDANT, None)
        if widest is None or first is None:
            return (NOT_RESOLVED, None)
        if run.observed_difference():
            return (SRAM_CONTROL, None)
        control = run.ask(True, False, budget)
        if control is None:
            return (NOT_RESOLVED, None)
        return (SRAM_CONTROL, None) if control else (SRAM_OBSERVE, None)
    finally:
        run.close()
        if collecting:
            gc.enable()


# Self-test on small gate-level cases

CASE_FUNCTIONS = {
    "BUF": (1, lambda b: b[0]),
    "INV": (1, lambda b: 1 - b[0]),
    "AND2": (2, lambda b: b[0] & b[1]),
    "OR2": (2, lambda b: b[0] | b[1]),
    "OR3": (3, lambda b: b[0] | b[1] | b[2]),
    "NAND2": (2, lambda b: 1 - (b[0] & b[1])),
    "XOR2": (2, lambda b: b[0] ^ b[1]),
    "AO21": (3, lambda b: (b[0] & b[1]) | b[2]),
    "MUX2": (3, lambda b: b[1] if b[2] else b[0]),
    "ENABLE": (2, lambda b: b[0] | b[1]),
    "ONE": (0, lambda b: 1),
    # D, SI, SE, EN, QN as in the model's next state
    "NEXT": (5, lambda b: (b[1] if b[2] else b[0]) if b[3] else 1 - b[4]),
}


class CaseModel:
    """The parts of the gate model that the encoder reads, built from a case file.

    A case file has one statement a line: input, sram (SRAM read data), sram_input (nets seen
    only at an SRAM's input pins), fixed NAME VALUE, gate OUT FUNCTION IN..., flop NAME D SI SE
    EN (the node NAME is the flop's QN, EN may be 1), output, and fault stem NODE VALUE CLASS or
    fault branch OUT POSITION VALUE CLASS. Gates come in topological order."""

    def __init__(self, path):
        from .model import Function

        self.node_names, self.node_kind, self.node_of_net = [], [], {}
        self.functions, self.gate_function, self.gate_inputs, self.gate_node = [], [], [], []
        self.input_nodes, self.fixed, self.faults = {}, {}, []
        self.observed, self.sram_input_nodes = [], []
        function_index = {}

        def node(name, kind=None):
            if name not in self.node_of_net:
                if kind is None:
                    raise ValueError(f"{path}: {name} is used before it is driven")
                self.node_of_net[name] = len(self.node_names)
                self.node_names.append(name)
                self.node_kind.append(kind)
            return self.node_of_net[name]

        def gate(out, name, ins):
            if name not in function_index:
                count, rule = CASE_FUNCTIONS[name]
                table = sum(1 << m for m in range(1 << count) if rule([(m >> k) & 1 for k in range(count)]))
                function_index[name] = len(self.functions)
                self.functions.append(Function(name, count, table))
            if len(ins) != self.functions[function_index[name]].inputs:
                raise ValueError(f"{path}: {out} has {len(ins)} inputs for {name}")
            self.gate_inputs.append([node(n) for n in ins])
            self.gate_function.append(function_index[name])
            self.gate_node.append(node(out, "gate"))

        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                keyword, rest = words[0], words[1:]
                if keyword == "input":
                    for name in rest:
                        self.input_nodes[name] = node(name, "input")
                elif keyword == "sram":
                    for name in rest:
                        node(name, "free")
                elif keyword == "sram_input":
                    self.sram_input_nodes.extend(rest)
                elif keyword == "fixed":
                    self.fixed[rest[0]] = int(rest[1])
                elif keyword == "gate":
                    gate(rest[0], rest[1], rest[2:])
                elif keyword == "flop":
                    name, ins = rest[0], rest[1:]
                    node(name, "flop")
                    if ins[3] == "1" and "1" not in self.node_of_net:
                        gate("1", "ONE", [])
                    gate(f"{name}/next", "NEXT", ins + [name])
                    self.observed.append(self.node_of_net[f"{name}/next"])
                elif keyword == "output":
                    self.observed.extend(node(name) for name in rest)
                elif keyword == "fault" and rest[0] == "stem" and len(rest) == 4:
                    self.faults.append((("stem", node(rest[1]), int(rest[2])), rest[3], number))
                elif keyword == "fault" and rest[0] == "branch" and len(rest) == 5:
                    g = self.gate_node.index(node(rest[1]))
                    self.faults.append((("branch", [(g, int(rest[2]))], int(rest[3])), rest[4], number))
                else:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        self.sram_input_nodes = sorted(node(name) for name in self.sram_input_nodes)
        self.observed = sorted(set(self.observed))

    def simulate(self, sources, site=None):
        """Three-valued values (0, 1, None) of every node, with the fault in place if given."""
        values = [None] * len(self.node_names)
        for n, value in sources.items():
            values[n] = value
        kind, data, value = site if site else (None, None, None)
        if kind == "stem":
            values[data] = value
        faulted = {g: {p for g2, p in data if g2 == g} for g, _ in data} if kind == "branch" else {}
        for g, ins in enumerate(self.gate_inputs):
            inputs = [value if k in faulted.get(g, ()) else values[n] for k, n in enumerate(ins)]
            function = self.functions[self.gate_function[g]]
            result = None
            for primes, out in ((function.on, 1), (function.off, 0)):
                for ones, zeros in primes:
                    if all(inputs[k] == 1 for k in range(len(ins)) if (ones >> k) & 1) and \
                            all(inputs[k] == 0 for k in range(len(ins)) if (zeros >> k) & 1):
                        result = out
            values[self.gate_node[g]] = result
            if kind == "stem" and self.gate_node[g] == data:
                values[data] = value
        return values


def selftest(directory, budget):
    import glob
    import os

    paths = sorted(glob.glob(os.path.join(directory, "*.txt")))
    if not paths:
        print(f"FAIL no case in {directory}")
        return 1
    failures = count = 0
    for path in paths:
        case = os.path.splitext(os.path.basename(path))[0]
        model = CaseModel(path)
        context = Context(model, model.fixed)
        for site, expected, line in model.faults:
            count += 1
            outcome, cube = classify(context, site, budget)
            where = f"{case} line {line}"
            if outcome != expected:
                print(f"FAIL {where}: {outcome}, expected {expected}")
                failures += 1
                continue
            if outcome == TEST:
                sources = dict(cube)
                sources.update(context.fixed)
                good = model.simulate(sources)
                faulty = model.simulate(sources, site)
                if not any(good[n] is not None and faulty[n] is not None and good[n] != faulty[n]
                           for n in model.observed):
                    print(f"FAIL {where}: the cube {sorted(cube.items())} does not detect the fault")
                    failures += 1
                    continue
            print(f"PASS {where}: {outcome}")
    print(f"SAT SELFTEST {'FAIL' if failures else 'PASS'}: {count} faults in {len(paths)} cases, {failures} failed")
    return 1 if failures else 0


def main(argv=None):
    import argparse
    import os

    parser = argparse.ArgumentParser(prog="dft.sat")
    parser.add_argument("--selftest", action="store_true", required=True)
    parser.add_argument("--cases", default=os.path.join("tests", "cases", "dft", "sat"))
    parser.add_argument("--budget", type=int, default=20000)
    args = parser.parse_args(argv)
    return selftest(args.cases, args.budget)


if __name__ == "__main__":
    import sys

    sys.exit(main())
