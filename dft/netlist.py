"""Flat gate-level Verilog as written by the router: ports, nets and cell instances."""

import re

from .liberty import base_name

_token = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_$][A-Za-z_0-9$]*)
  | (?P<punct>[()\[\]{}.,;:])
""", re.S | re.X)


def tokens(text):
    position = 0
    length = len(text)
    for match in _token.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read netlist at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        yield kind, value
    if position != length:
        raise ValueError(f"cannot read netlist at '{text[position:position + 40]}'")


class Instance:
    __slots__ = ("name", "type", "base", "pins", "index")

    def __init__(self, name, cell_type, pins, index):
        self.name = name
        self.type = cell_type
        self.base = base_name(cell_type)
        self.pins = pins      # pin -> net name, or list of net names (MSB first) for a bus pin
        self.index = index


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []          # port names as declared in the header
        self.ports = {}               # name -> (direction, msb, lsb) or (direction, None, None)
        self.instances = []
        self.by_name = {}
        self._read(open(path).read())

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb <= msb else -1
        return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]

    def _read(self, text):
        stream = list(tokens(text))
        position = 0

        def expect(value):
            nonlocal position
            kind, token = stream[position]
            if token != value:
                raise ValueError(f"expected '{value}', found '{token}'")
            position += 1

        def net_expression():
            # a net, a bit or part select, a constant or a concatenation
            nonlocal position
            kind, token = stream[position]
            if token == "{":
                position += 1
                parts = []
                while True:
                    parts.extend(net_expression())
                    kind, token = stream[position]
                    position += 1
                    if token == "}":
                        return parts
                    if token != ",":
                        raise ValueError(f"unexpected '{token}' in a concatenation")
            if kind == "number":
                position += 1
                match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", token)
                if not match:
                    raise ValueError(f"constant {token} is not binary")
                bits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
                return ["1'b" + bit for bit in bits]
            position += 1
            name = token
            if position < len(stream) and stream[position][1] == "[":
                high = int(stream[position + 1][1])
                if stream[position + 2][1] == ":":
                    low = int(stream[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 3
                return [f"{name}[{high}]"]
            if name in self.ports and self.ports[name][1] is not None:
                return list(reversed(self.port_bits(name)))
            return [name]

        while position < len(stream):
            kind, token = stream[position]
            if token == "module":
                self.module = stream[position + 1][1]
                position += 2
                if stream[position][1] == "(":
                    position += 1
                    while stream[position][1] != ")":
                        if stream[position][0] == "word":
                            self.port_order.append(stream[position][1])
                        position += 1
                    position += 1
                expect(";")
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if stream[position][1] == "[":
                    msb = int(stream[position + 1][1])
                    lsb = int(stream[position + 3][1])
                    position += 5
                while True:
                    name = stream[position][1]
                    position += 1
                    if token != "wire":
                        self.ports[name] = (token, msb, lsb)
                    if stream[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                raise ValueError("assign statements are not expected in a routed netlist")
            elif token == "endmodule":
                position += 1
            elif kind == "word":
                cell_type = token
                name = stream[position + 1][1]
                position += 2
                expect("(")
                pins = {}
                while stream[position][1] != ")":
                    expect(".")
                    pin = stream[position][1]
                    position += 1
                    expect("(")
                    if stream[position][1] == ")":
                        nets = []
                    else:
                        nets = net_expression()
                    expect(")")
                    pins[pin] = nets[0] if len(nets) == 1 else nets
                    if stream[position][1] == ",":
                        position += 1
                position += 1
                expect(";")
                instance = Instance(name, cell_type, pins, len(self.instances))
                self.instances.append(instance)
                self.by_name[name] = instance
            else:
                raise ValueError(f"unexpected '{token}'")


def read_port_order(path, module):
    """Port names in the order of a Verilog module header (ANSI or not)."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b\s*(?:import\s[^;]*;\s*)*(?:#\s*\(.*?\)\s*)?(\(.*?\))\s*;",
                      text, re.S)
    if not match:
        raise ValueError(f"module {module} not found in {path}")
    header = match.group(1)
    names = []
    for part in header.strip().lstrip("(").rstrip(")").split(","):
        words = re.findall(r"[A-Za-z_][A-Za-z_0-9$]*", re.sub(r"\[[^\]]*\]", "", part))
        if words:
            names.append(words[-1])
    return names
