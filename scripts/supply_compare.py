#!/usr/bin/env python3
"""Compares the supply nets' wiring and vias of ECO rounds with those of the routed base, layer by layer."""

import argparse
import collections
import re
import sys
import time

SUPPLY_NETS = ("VDD", "VSS")
ROUTE_STATES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "VOLTAGE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PARSED_SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "NETS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "BLOCKAGES",
                    "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "STYLES", "PINPROPERTIES"}
MENTION = re.compile("|".join(SUPPLY_NETS) + "|POWER|GROUND")
SUPPLY_CONNECTION = re.compile(r"\( \S+ (?:%s) \)|USE (?:POWER|GROUND)" % "|".join(SUPPLY_NETS))


class DefError(Exception):
    pass


# One statement's words, with the line each came from
class Words:
    def __init__(self, statement):
        self.words = [word for _, words in statement for word in words]
        self.lines = [number for number, words in statement for _ in words]
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.words[index] if index < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            self.fail("statement ends early")
        self.position += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.position -= 1
            self.fail(f"expected '{word}'")

    def number(self):
        word = self.take()
        if not re.fullmatch(r"-?\d+", word):
            self.position -= 1
            self.fail("expected a number")
        return int(word)

    def fail(self, message):
        index = min(self.position, len(self.words) - 1)
        raise DefError(f"line {self.lines[index]}: {message} at '{self.words[index]}'")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.vias = {}
        self.special_nets = set()
        self.items = collections.Counter()
        self.via_uses = collections.Counter()

    # Via layer and definition

    def via(self, name):
        if name not in self.vias:
            return f"{name} (LEF)", f"LEF {name}"
        return self.vias[name]

    def add_via_definition(self, statement):
        words = Words(statement)
        words.expect("-")
        name = words.take()
        text = " ".join(words.words[2:-1])
        if "LAYERS" in words.words:
            start = words.words.index("LAYERS") + 1
            layers = words.words[start:start + 3]
        else:
            layers = sorted({words.words[index + 1] for index, word in enumerate(words.words) if word in ("RECT", "POLYGON")})
        if not layers:
            words.fail("via definition names no layer")
        cuts = [layer for layer in layers if re.fullmatch(r"V\d+", layer)]
        self.vias[name] = (cuts[0] if len(cuts) == 1 else "/".join(layers), text)

    # Supply pins and nets outside SPECIALNETS, compared as whole statements

    def add_pin(self, statement):
        words = [word for _, line in statement for word in line]
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net in SUPPLY_NETS or SUPPLY_CONNECTION.search(" ".join(words)):
            self.items["PINS", " ".join(words)] += 1

    def add_net(self, statement):
        words = [word for _, line in statement for word in line.split()]
        if words[0] != "-":
            raise DefError(f"line {statement[0][0]}: expected a statement in NETS")
        text = " ".join(words)
        if words[1] in SUPPLY_NETS or SUPPLY_CONNECTION.search(text):
            self.items["NETS", text] += 1

    # Special nets

    def add_special_net(self, statement):
        words = Words(statement)
        words.expect("-")
        net = words.take()
        self.special_nets.add(net)
        while words.peek() == "(":
            words.take()
            connection = []
            while words.peek() != ")":
                connection.append(words.take())
            words.take()
            self.items["connections", (net, *connection)] += 1

        state = None
        while words.peek() != ";":
            word = words.take()
            if word == "NEW" and state:
                self.read_path(words, net, state)
                continue
            if word != "+":
                words.position -= 1
                words.fail("unexpected word")
            keyword = words.take()
            if keyword in ROUTE_STATES:
                state = keyword if keyword != "SHIELD" else f"SHIELD {words.take()}"
                self.read_path(words, net, state)
            elif keyword in ("RECT", "POLYGON"):
                layer = words.take()
                mask = self.read_mask(words)
                points = [read_point(words, None)]
                while words.peek() == "(":
                    points.append(read_point(words, points[-1]))
                self.items[layer, (net, keyword, layer, mask, *points)] += 1
            elif keyword == "VIA":
                name = words.take()
                mask = self.read_mask(words)
                orientation = words.take() if words.peek() in ORIENTATIONS else "N"
                while words.peek() == "(":
                    point = read_point(words, None)
                    self.via_uses[net, "VIA", None, name, orientation, point, (), mask] += 1
            elif keyword in NET_OPTIONS:
                value = []
                while words.peek() not in ("+", ";"):
                    value.append(words.take())
                self.items["connections", (net, keyword, *value)] += 1
            else:
                words.position -= 1
                words.fail("unknown option")

    @staticmethod
    def read_mask(words):
        if words.peek() == "+" and words.peek(1) == "MASK":
            words.position += 2
            return words.number()
        return None

    # Wire: layer, width, options, then points, each pair a segment, and vias at the last point
    def read_path(self, words, net, state):
        layer = words.take()
        width = words.number()
        options = {"SHAPE": None, "STYLE": None}
        while words.peek() == "+" and words.peek(1) in options:
            words.position += 1
            option = words.take()
            options[option] = words.take()
        shape, style = options["SHAPE"], options["STYLE"]

        previous = None
        mask = None
        drawn = 0
        while words.peek() not in ("+", "NEW", ";"):
            word = words.peek()
            if word == "MASK":
                words.take()
                mask = words.number()
            elif word == "(":
                if drawn and previous is None:
                    words.fail("wire continues after a via, whose other layer is not known here")
                point = read_point(words, previous)
                if previous is not None:
                    first, second = sorted((previous, point))
                    self.items[layer, (net, state, layer, width, shape, style, mask, first, second)] += 1
                    drawn += 1
                previous = point
                mask = None
            else:
                if previous is None:
                    words.fail("expected a point before this via")
                name = words.take()
                orientation = words.take() if words.peek() in ORIENTATIONS else "N"
                array = ()
                if words.peek() == "DO":
                    words.take()
                    columns = words.number()
                    words.expect("BY")
                    rows = words.number()
                    words.expect("STEP")
                    array = (columns, rows, words.number(), words.number())
                self.via_uses[net, state, shape, name, orientation, previous, array, mask] += 1
                drawn += 1
                previous = None
                mask = None
        if not drawn:
            if previous is None:
                words.fail("wire without a point")
            self.items[layer, (net, state, layer, width, shape, style, mask, previous, previous)] += 1

    # Vias are keyed by their definition, not their name, once the whole file is read
    def finish(self):
        for (net, state, shape, name, orientation, point, array, mask), count in self.via_uses.items():
            layer, definition = self.via(name)
            self.items[layer, (net, state, shape, orientation, point, array, mask, definition)] += count
            self.items["VIAS", definition] = 1


# Point: ( x y [extension] ), where * repeats the previous point's coordinate
def read_point(words, previous):
    words.expect("(")
    values = []
    while words.peek() != ")":
        values.append(words.take())
    words.take()
    if len(values) not in (2, 3):
        words.fail("point needs two or three values")
    for axis in (0, 1):
        if values[axis] == "*":
            if previous is None:
                words.fail("'*' with no previous point")
            values[axis] = str(previous[axis])
    if not all(re.fullmatch(r"-?\d+", value) for value in values):
        words.fail("point value is not a number")
    return tuple(int(value) for value in values)


# Sections in file order, returning the open section (None when all closed) and those seen
def read_sections(layout, handle):
    section = None
    seen = set()
    statement = []
    mentioned = False
    for number, line in enumerate(handle, 1):
        # Cell list and other sections without supply wiring
        if section in SKIPPED_SECTIONS:
            if "END" in line and line.split()[:2] == ["END", section]:
                section = None
            continue

        # Signal nets: only statements that mention a supply net are kept
        if section == "NETS":
            if "END" in line and line.split()[:2] == ["END", "NETS"]:
                section = None
                continue
            statement.append((number, line))
            mentioned = mentioned or MENTION.search(line) is not None
            if line.rstrip().endswith(";"):
                if mentioned:
                    layout.add_net(statement)
                statement = []
                mentioned = False
            continue

        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in PARSED_SECTIONS | SKIPPED_SECTIONS:
                section = words[0]
                seen.add(section)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = words[3]
            continue
        if words[:2] == ["END", section]:
            if statement:
                raise DefError(f"line {number}: statement without ';' before END {section}")
            section = None
            continue
        if not statement and words[0] != "-":
            raise DefError(f"line {number}: expected a statement in {section}: '{line.strip()}'")
        statement.append((number, words))
        if words[-1] != ";":
            continue
        if section == "VIAS":
            layout.add_via_definition(statement)
        elif section == "PINS":
            layout.add_pin(statement)
        else:
            layout.add_special_net(statement)
        statement = []
    return section, seen


def read_layout(path):
    layout = Layout(path)
    try:
        with open(path) as handle:
            section, seen = read_sections(layout, handle)
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read: {error}")

    if section is not None:
        raise DefError(f"file ends inside {section}")
    if layout.units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if "SPECIALNETS" not in seen:
        raise DefError("no SPECIALNETS section")
    missing = [net for net in SUPPLY_NETS if net not in layout.special_nets]
    if missing:
        raise DefError(f"no special net {', '.join(missing)}")
    layout.finish()
    return layout


def row_order(row):
    found = re.fullmatch(r"([A-Za-z]+)(\d+)", row)
    return (0, found.group(1), int(found.group(2))) if found else (1, row, 0)


def show(item):
    parts = item if isinstance(item, tuple) else (item,)
    text = " ".join(f"( {' '.join(map(str, part))} )" if isinstance(part, tuple) else str(part)
                    for part in parts if part not in (None, ()))
    return text if len(text) <= 160 else text[:157] + "..."


def compare(base, round_layout):
    label = round_layout.path
    if round_layout.units != base.units:
        print(f"FAIL {label}: DEF units {round_layout.units}, base {base.units}")
        return False

    counts = {row: [0, 0, 0, 0] for row in ("VIAS", "connections", "PINS", "NETS")}
    added = round_layout.items - base.items
    removed = base.items - round_layout.items
    for column, items in enumerate((base.items, round_layout.items, added, removed)):
        for (row, _), count in items.items():
            counts.setdefault(row, [0, 0, 0, 0])[column] += count

    print(f"  {'layer':<14} {'base':>8} {'round':>8} {'added':>8} {'removed':>8}")
    for row in sorted(counts, key=row_order):
        print(f"  {row:<14} {counts[row][0]:>8} {counts[row][1]:>8} {counts[row][2]:>8} {counts[row][3]:>8}")

    changed = [row for row in sorted(counts, key=row_order) if counts[row][2] or counts[row][3]]
    for row in changed:
        print(f"FAIL {label} {row}: {counts[row][2]} added, {counts[row][3]} removed")
        for sign, items in (("+", added), ("-", removed)):
            examples = [(item, count) for (item_row, item), count in items.items() if item_row == row]
            for item, count in examples[:3]:
                print(f"    {sign} {count} x {show(item)}")
    if changed:
        print(f"FAIL {label}: supply wiring differs from the base on {', '.join(changed)}")
        return False
    total = sum(counts[row][1] for row in counts)
    print(f"PASS {label}: all {total} supply shapes, vias and definitions match the base")
    return True


def timed_read(path):
    start = time.monotonic()
    layout = read_layout(path)
    print(f"read {path} in {time.monotonic() - start:.1f} s")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--round", action="append", required=True, help="DEF of an ECO round (repeatable)")
    arguments = parser.parse_args()

    try:
        base = timed_read(arguments.base)
    except DefError as error:
        print(f"FAIL {arguments.base}: {error}")
        return 1

    passed = True
    for path in arguments.round:
        try:
            round_layout = timed_read(path)
        except DefError as error:
            print(f"FAIL {path}: {error}")
            passed = False
            continue
        passed = compare(base, round_layout) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
