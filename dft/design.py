"""The block as the test sees it: cells by role, clock and scan-enable networks, scan chains."""

import collections
import re

FLOP_PREFIX = "SDFH"
GATE_PREFIX = "ICG"
FLOP_PINS = {"D", "SI", "SE", "CLK", "QN"}
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)", re.I)


class DesignError(Exception):
    pass


def unescape_listing(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").lstrip("\\")


class Pin:
    __slots__ = ("index", "cell", "name", "output", "net")

    def __init__(self, index, cell, name, output, net):
        self.index = index
        self.cell = cell          # Instance
        self.name = name
        self.output = output
        self.net = net            # net name or None when unconnected


class Design:
    def __init__(self, netlist, library, macro_types, port_order=None):
        self.netlist = netlist
        self.library = library
        self.macro_types = set(macro_types)
        self.port_order = port_order or netlist.port_order
        missing = [name for name in netlist.ports if name not in self.port_order]
        if missing:
            raise DesignError(f"ports missing from the port order: {', '.join(missing)}")
        self.inputs = []
        self.outputs = []
        for name in self.port_order:
            if name not in netlist.ports:
                raise DesignError(f"port {name} is not in the netlist")
            direction = netlist.ports[name][0]
            bits = netlist.port_bits(name)
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.input_set = set(self.inputs)
        self.output_set = set(self.outputs)
        self._classify()
        self._connect()
        self._clock_network()
        self._scan_enable_network()
        self._chains()

    # Cells by role
    def _classify(self):
        self.flops, self.gates, self.macros, self.logic = [], [], [], []
        self.unknown_types = collections.Counter()
        for instance in self.netlist.instances:
            if PHYSICAL_ONLY.match(instance.base):
                continue
            if instance.type in self.macro_types:
                self.macros.append(instance)
            elif instance.base.startswith(FLOP_PREFIX):
                if set(instance.pins) - FLOP_PINS:
                    raise DesignError(f"flop {instance.name} has pins {sorted(instance.pins)}")
                self.flops.append(instance)
            elif instance.base.startswith(GATE_PREFIX):
                if set(instance.pins) - GATE_PINS:
                    raise DesignError(f"clock gate {instance.name} has pins {sorted(instance.pins)}")
                self.gates.append(instance)
            elif instance.base in self.library.functions:
                self.logic.append(instance)
            else:
                self.unknown_types[instance.type] += 1
        if self.unknown_types:
            raise DesignError("cells without a function or role: " +
                              ", ".join(f"{name} ({count})" for name, count in self.unknown_types.items()))

    def is_standard(self, instance):
        return instance.type not in self.macro_types

    def pin_direction(self, instance, pin):
        if instance.type in self.macro_types:
            direction = self.library.directions.get(instance.type, {}).get(pin)
            if direction is None:
                raise DesignError(f"macro {instance.type} has no pin {pin} in its Liberty")
            return direction
        if instance.base.startswith(FLOP_PREFIX):
            return "output" if pin == "QN" else "input"
        if instance.base.startswith(GATE_PREFIX):
            return "output" if pin == "GCLK" else "input"
        return self.library.directions[instance.base][pin]

    # Drivers and loads of every net, and the pins that carry faults
    def _connect(self):
        self.driver = {}                       # net -> Pin, or "port"
        self.loads = collections.defaultdict(list)   # net -> [Pin or "port"]
        self.pins = []                         # standard-cell pins, in netlist order
        self.cell_pins = collections.defaultdict(dict)   # instance index -> pin name -> Pin
        self.macro_pins = []                   # (instance, pin, direction, net)
        for bit in self.inputs:
            self.driver[bit] = "port"
        for bit in self.outputs:
            self.loads[bit].append("port")
        for instance in self.netlist.instances:
            if PHYSICAL_ONLY.match(instance.base):
                continue
            pin_names = list(instance.pins)
            if self.is_standard(instance):
                # every pin of the cell, connected or not
                if instance.base in self.library.functions:
                    pin_names = [p for p in self.library.directions[instance.base]
                                 if self.library.directions[instance.base][p] in ("input", "output")]
                elif instance.base.startswith(FLOP_PREFIX):
                    pin_names = ["CLK", "D", "SE", "SI", "QN"]
                else:
                    pin_names = ["CLK", "ENA", "SE", "GCLK"]
            for name in pin_names:
                nets = instance.pins.get(name)
                direction = self.pin_direction(instance, name)
                if direction not in ("input", "output"):
                    continue
                output = direction == "output"
                if not self.is_standard(instance):
                    for net in (nets if isinstance(nets, list) else [nets] if nets else []):
                        self.macro_pins.append((instance, name, direction, net))
                        if output:
                            self._set_driver(net, ("macro", instance, name))
                        else:
                            self.loads[net].append(("macro", instance, name))
                    continue
                if isinstance(nets, list):
                    raise DesignError(f"bus on standard cell pin {instance.name}/{name}")
                net = nets if nets else None
                pin = Pin(len(self.pins), instance, name, output, net)
                self.pins.append(pin)
                self.cell_pins[instance.index][name] = pin
                if net is None:
                    continue
                if output:
                    self._set_driver(net, pin)
                else:
                    self.loads[net].append(pin)
        self.undriven = sorted(net for net in self.loads if net not in self.driver and not net.startswith("1'b"))

    def _set_driver(self, net, source):
        if net in self.driver:
            raise DesignError(f"net {net} has two drivers")
        self.driver[net] = source

    def pin(self, instance, name):
        return self.cell_pins[instance.index][name]

    def is_buffer(self, instance):
        """A one-input, one-output cell that passes or inverts its input: returns
        None, False (buffer) or True (inverter)."""
        functions = self.library.functions.get(instance.base)
        if not functions or len(functions) != 1 or len(functions[0].inputs) != 1:
            return None
        table = functions[0].table
        if table == 0b10:
            return False
        if table == 0b01:
            return True
        return None

    def buffer_pins(self, instance):
        function = self.library.functions[instance.base][0]
        return self.pin(instance, function.inputs[0]), self.pin(instance, function.output)

    # Clock network: from clk through buffers, inverters and the clock gates
    def _clock_network(self):
        self.clock_nets = set()
        self.clock_cells = set()       # instance indices of buffers and inverters on clock nets
        self.gate_source = {}          # gate instance index -> parent gate index or None
        self.flop_gate = {}            # flop instance index -> gate instance index or None
        self.flop_clock_inverted = {}
        self.clock_sram_pins = []
        if "clk" not in self.input_set:
            raise DesignError("no clk port")
        pending = [("clk", None, False)]
        while pending:
            net, gate, inverted = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for load in self.loads.get(net, []):
                if load == "port":
                    raise DesignError(f"clock net {net} reaches an output port")
                if isinstance(load, tuple):
                    self.clock_sram_pins.append((load[1], load[2], net))
                    continue
                cell = load.cell
                if cell.base.startswith(FLOP_PREFIX):
                    if load.name != "CLK":
                        raise DesignError(f"clock net {net} reaches {cell.name}/{load.name}")
                    self.flop_gate[cell.index] = gate
                    self.flop_clock_inverted[cell.index] = inverted
                elif cell.base.startswith(GATE_PREFIX):
                    if load.name != "CLK":
                        raise DesignError(f"clock net {net} reaches {cell.name}/{load.name}")
                    self.gate_source[cell.index] = gate
                    out = self.pin(cell, "GCLK").net
                    if out:
                        pending.append((out, cell.index, inverted))
                else:
                    kind = self.is_buffer(cell)
                    if kind is None:
                        raise DesignError(f"clock net {net} reaches logic cell {cell.name}/{load.name}")
                    self.clock_cells.add(cell.index)
                    out = self.buffer_pins(cell)[1].net
                    if out:
                        pending.append((out, gate, inverted ^ kind))
        for flop in self.flops:
            if flop.index not in self.flop_gate:
                raise DesignError(f"flop {flop.name} is not clocked from clk")
        for gate in self.gates:
            if gate.index not in self.gate_source:
                raise DesignError(f"clock gate {gate.name} is not clocked from clk")

    def trace_back(self, net, stop):
        """Follow a net back through buffers and inverters. Returns (source, cells, inverted),
        where source is what stop() accepted, 'port:NAME' or None."""
        cells = []
        inverted = False
        while True:
            source = self.driver.get(net)
            if source == "port":
                return "port:" + net, cells, inverted
            if source is None or isinstance(source, tuple):
                return None, cells, inverted
            accepted = stop(source)
            if accepted is not None:
                return accepted, cells, inverted
            kind = self.is_buffer(source.cell)
            if kind is None:
                return None, cells, inverted
            cells.append(source.cell)
            inverted ^= kind
            net = self.buffer_pins(source.cell)[0].net

    # Scan enable: every SE and TE pin must reach scan_en through buffers and inverters
    def _scan_enable_network(self):
        self.enable_cells = set()
        self.enable_pin_inverted = {}     # Pin index -> parity from scan_en
        for cell in self.flops + self.gates:
            pin = self.pin(cell, "SE")
            if pin.net is None:
                raise DesignError(f"{cell.name}/SE is unconnected")
            source, cells, inverted = self.trace_back(pin.net, lambda p: None)
            if source != "port:scan_en":
                raise DesignError(f"{cell.name}/SE does not come from scan_en through buffers")
            self.enable_cells.update(c.index for c in cells)
            self.enable_pin_inverted[pin.index] = inverted
        # A cell of the tree that also feeds other logic would make the rule below wrong
        for index in self.enable_cells:
            cell = self.netlist.instances[index]
            out = self.buffer_pins(cell)[1].net
            for load in self.loads.get(out, []):
                if load == "port" or isinstance(load, tuple):
                    raise DesignError(f"scan-enable net {out} reaches a port or macro")
                if load.name != "SE" and load.cell.index not in self.enable_cells:
                    raise DesignError(f"scan-enable net {out} reaches {load.cell.name}/{load.name}")

    # Scan chains, traced from scan_out back to scan_in through every SI link
    def _chains(self):
        def flop_output(pin):
            if pin.cell.base.startswith(FLOP_PREFIX) and pin.name == "QN":
                return pin.cell
            return None

        self.link_cells = set()
        self.link_of_flop = {}     # flop index -> (source flop index or 'port:scan_in[i]', cells, inverted)
        successor = {}
        for flop in self.flops:
            pin = self.pin(flop, "SI")
            if pin.net is None:
                raise DesignError(f"{flop.name}/SI is unconnected")
            source, cells, inverted = self.trace_back(pin.net, flop_output)
            if source is None or (isinstance(source, str) and not source.startswith("port:scan_in[")):
                raise DesignError(f"{flop.name}/SI is driven by neither a flop nor scan_in")
            key = source if isinstance(source, str) else source.index
            if key in successor:
                raise DesignError(f"two flops shift from {key}")
            successor[key] = flop.index
            self.link_of_flop[flop.index] = (key, cells, inverted)
            self.link_cells.update(c.index for c in cells)
        self.chains = []
        seen = set()
        scan_in = [bit for bit in self.inputs if bit.startswith("scan_in[")]
        scan_out = [bit for bit in self.outputs if bit.startswith("scan_out[")]
        if len(scan_in) != len(scan_out):
            raise DesignError("scan_in and scan_out widths differ")
        for index, (port_in, port_out) in enumerate(zip(scan_in, scan_out)):
            cells = []
            inversions = []
            key = "port:" + port_in
            while key in successor:
                flop = successor[key]
                if flop in seen:
                    raise DesignError(f"chain {index} loops")
                seen.add(flop)
                cells.append(flop)
                inversions.append(self.link_of_flop[flop][2])
                key = flop
            source, out_cells, out_inverted = self.trace_back(port_out, flop_output)
            if source is None or isinstance(source, str) or source.index != (cells[-1] if cells else None):
                raise DesignError(f"{port_out} is not driven from the last flop of chain {index}")
            self.link_cells.update(c.index for c in out_cells)
            self.chains.append(Chain(index, port_in, port_out, cells, inversions, out_inverted, out_cells))
        unchained = [f.name for f in self.flops if f.index not in seen]
        if unchained:
            raise DesignError(f"{len(unchained)} flops are on no chain, for example {unchained[0]}")

    def check_listing(self, path):
        """Compare the traced chains with the flow's listing (chain index, instance per line,
        scan_in to scan_out). Returns a list of differences."""
        listed = collections.defaultdict(list)
        for line in open(path):
            parts = line.split()
            if len(parts) == 2 and parts[0].isdigit():
                listed[int(parts[0])].append(unescape_listing(parts[1]))
            elif parts:
                return [f"unread line in the chain listing: {line.strip()}"]
        problems = []
        if sorted(listed) != list(range(len(self.chains))):
            problems.append(f"the listing has chains {sorted(listed)}, the netlist {len(self.chains)}")
        for chain in self.chains:
            names = [self.netlist.instances[i].name for i in chain.cells]
            other = listed.get(chain.index, [])
            if names != other:
                where = next((k for k in range(min(len(names), len(other))) if names[k] != other[k]),
                             min(len(names), len(other)))
                problems.append(f"chain {chain.index}: netlist has {len(names)} flops, the listing {len(other)}, "
                                f"first difference at position {where}")
        return problems


class Chain:
    def __init__(self, index, port_in, port_out, cells, link_inversions, out_inverted, out_cells):
        self.index = index
        self.port_in = port_in
        self.port_out = port_out
        self.cells = cells                       # flop instance indices, scan_in to scan_out
        # parity from the scan_in pin to each cell's stored bit: each flop inverts (QN)
        self.cell_parity = []
        parity = False
        for position, inverted in enumerate(link_inversions):
            if position > 0:
                parity ^= True          # the previous flop's QN
            parity ^= inverted
            self.cell_parity.append(parity)
        self.inversion = parity ^ True ^ out_inverted
        self.out_cells = out_cells

    def __len__(self):
        return len(self.cells)

    def marks(self):
        """True where a cell's data is inverted relative to the cell before it."""
        previous = False
        marks = []
        for parity in self.cell_parity:
            marks.append(parity != previous)
            previous = parity
        return marks


def unit_of_name(name):
    """First level of the instance name, with the lanes joined into one unit."""
    if "." not in name:
        return None
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]$", "", first)
    return {"g_lane": "lane"}.get(first, first)


def assign_units(design):
    """Unit of every standard cell: the first level of its name, or for a cell that the flow
    or synthesis named, "clock tree" on the clock network and otherwise the unit that most of
    the cells it drives belong to (output ports count as "ports")."""
    instances = design.netlist.instances
    unit = {}
    for cell in instances:
        named = unit_of_name(cell.name)
        if named:
            unit[cell.index] = named
        elif cell.index in design.clock_cells:
            unit[cell.index] = "clock tree"
    # cells driven before their drivers: walk outputs forward until every load has a unit
    pending = [cell for cell in instances if cell.index not in unit]
    for _ in range(64):
        if not pending:
            break
        still = []
        for cell in pending:
            votes = collections.Counter()
            waiting = False
            for pin in design.cell_pins.get(cell.index, {}).values():
                if not pin.output or pin.net is None:
                    continue
                for load in design.loads.get(pin.net, []):
                    if load == "port":
                        votes["ports"] += 1
                    elif isinstance(load, tuple):
                        votes[unit_of_name(load[1].name) or "ports"] += 1
                    elif load.cell.index in unit:
                        votes[unit[load.cell.index]] += 1
                    else:
                        waiting = True
            if votes and not waiting:
                unit[cell.index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            elif not votes and not waiting:
                unit[cell.index] = "unconnected"
            else:
                still.append(cell)
        if len(still) == len(pending):
            # loops through unnamed cells only: take whatever vote there is
            for cell in still:
                unit[cell.index] = "unassigned"
            still = []
        pending = still
    for cell in pending:
        unit[cell.index] = "unassigned"
    return unit
