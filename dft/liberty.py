"""Combinational cell functions from Liberty, as truth tables and prime covers."""

import gzip
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def base_name(cell_type):
    """Drop the threshold flavour, which never changes the function."""
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell_type)


class ExpressionError(Exception):
    pass


class _Parser:
    token_pattern = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[()!'*&+|^01])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.token_pattern.match(text, position)
            if not match:
                raise ExpressionError(f"cannot read '{text[position:]}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ExpressionError(f"trailing '{self.peek()}'")
        return tree

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                # Liberty allows a space as AND
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_unary()])
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ExpressionError("missing ')'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ExpressionError(f"unexpected '{token}'")
        return ("var", token)


def _variables(tree, found):
    kind, value = tree
    if kind == "var":
        if value not in found:
            found.append(value)
    elif kind != "const":
        for child in value:
            _variables(child, found)
    return found


def truth_table(tree, inputs):
    """Truth table as an integer: bit m is the output for input minterm m,
    where input k is bit k of m."""
    size = 1 << len(inputs)
    full = (1 << size) - 1
    columns = {}
    for k, name in enumerate(inputs):
        column = 0
        for m in range(size):
            if (m >> k) & 1:
                column |= 1 << m
        columns[name] = column

    def evaluate(node):
        kind, value = node
        if kind == "var":
            if value not in columns:
                raise ExpressionError(f"unknown pin {value}")
            return columns[value]
        if kind == "const":
            return full if value else 0
        parts = [evaluate(child) for child in value]
        if kind == "not":
            return full & ~parts[0]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result

    return evaluate(tree)


def prime_cover(table, count):
    """Every prime implicant of the function, as (ones, zeros) input masks.
    With every prime, three-valued evaluation of the cover is exact."""
    # A cube is a base-3 number: digit k is 0, 1 or 2 (input k free).
    size = 3 ** count
    implicant = bytearray(size)
    powers = [3 ** k for k in range(count)]
    for cube in range(size):
        digits = []
        rest = cube
        for _ in range(count):
            digits.append(rest % 3)
            rest //= 3
        free = [k for k in range(count) if digits[k] == 2]
        if not free:
            minterm = sum(1 << k for k in range(count) if digits[k] == 1)
            implicant[cube] = (table >> minterm) & 1
        else:
            k = free[0]
            implicant[cube] = implicant[cube - 2 * powers[k]] and implicant[cube - powers[k]]
    primes = []
    for cube in range(size):
        if not implicant[cube]:
            continue
        digits = []
        rest = cube
        for _ in range(count):
            digits.append(rest % 3)
            rest //= 3
        if any(digits[k] != 2 and implicant[cube + (2 - digits[k]) * powers[k]] for k in range(count)):
            continue
        ones = sum(1 << k for k in range(count) if digits[k] == 1)
        zeros = sum(1 << k for k in range(count) if digits[k] == 0)
        primes.append((ones, zeros))
    return primes


class CellFunction:
    """One output of a combinational cell."""

    def __init__(self, inputs, output, expression):
        self.inputs = inputs
        self.output = output
        self.expression = expression
        self.table = truth_table(_Parser(expression).parse(), inputs)
        self._on = None
        self._off = None

    @property
    def on_primes(self):
        if self._on is None:
            self._on = prime_cover(self.table, len(self.inputs))
        return self._on

    @property
    def off_primes(self):
        if self._off is None:
            full = (1 << (1 << len(self.inputs))) - 1
            self._off = prime_cover(full & ~self.table, len(self.inputs))
        return self._off


class Library:
    """Pin directions of every cell, and the functions of combinational ones."""

    def __init__(self):
        self.directions = {}   # base name -> {pin: 'input'|'output'}
        self.functions = {}    # base name -> [CellFunction]
        self.sequential = set()

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        pending_function = {}
        text = open_text(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = base_name(match.group(1))
                cell_depth = depth
                self.directions.setdefault(cell, {})
                pending_function[cell] = {}
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
            if match and cell is not None and pin is None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                self.sequential.add(cell)
            if stripped.startswith("clock_gating_integrated_cell") and cell is not None:
                self.sequential.add(cell)
            if pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    self.directions[cell][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    pending_function[cell][pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                self._finish(cell, pending_function.pop(cell))
                cell = None

    def _finish(self, cell, functions):
        if cell in self.sequential or cell in self.functions:
            return
        pins = self.directions[cell]
        inputs = [name for name, direction in pins.items() if direction == "input"]
        outputs = [name for name, direction in pins.items() if direction == "output"]
        if not outputs or any(name not in functions for name in outputs):
            return
        self.functions[cell] = [CellFunction(inputs, name, functions[name]) for name in outputs]
