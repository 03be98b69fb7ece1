"""Readers for the LEF, DEF and Verilog netlists that the checks work on."""

import gzip
import re
from dataclasses import dataclass, field


def plain(name):
    """Name without the escapes that DEF and odb put before brackets."""
    return name.replace("\\", "")


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)

    @property
    def physical(self):
        """Taps, end caps, fill and the like, which carry no logic."""
        return any(word in self.kind.split() for word in ("WELLTAP", "ENDCAP", "SPACER", "ANTENNACELL"))

    def signal_pins(self, direction):
        return [pin for pin, data in self.pins.items()
                if data["use"] not in ("POWER", "GROUND") and data["direction"] == direction]


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            words = lef.read().split()
        position = 0
        master = None
        pin = None
        layer = None
        in_obstruction = False
        while position < len(words):
            word = words[position]
            if master is None:
                if word == "PROPERTYDEFINITIONS":
                    position = words.index("PROPERTYDEFINITIONS", position + 1)
                elif word == "MACRO":
                    master = Master(words[position + 1])
                    position += 1
            elif in_obstruction:
                if word == "END":
                    in_obstruction = False
            elif pin is not None:
                if word == "END" and position + 1 < len(words) and words[position + 1] == pin:
                    pin = None
                    position += 1
                elif word == "DIRECTION":
                    master.pins[pin]["direction"] = words[position + 1]
                elif word == "USE":
                    master.pins[pin]["use"] = words[position + 1].rstrip(";")
                elif word == "LAYER":
                    layer = words[position + 1]
                elif word == "RECT":
                    box = [float(value) for value in words[position + 1:position + 5]]
                    master.pins[pin]["rects"].append((layer, *box))
                    position += 4
            elif word == "PIN":
                pin = words[position + 1]
                master.pins[pin] = {"direction": "", "use": "SIGNAL", "rects": []}
                position += 1
            elif word == "OBS":
                in_obstruction = True
            elif word == "SIZE":
                master.width = float(words[position + 1])
                master.height = float(words[position + 3])
                position += 3
            elif word == "CLASS":
                end = words.index(";", position)
                master.kind = " ".join(words[position + 1:end])
                position = end
            elif word == "END" and position + 1 < len(words) and words[position + 1] == master.name:
                masters[master.name] = master
                master = None
                position += 1
            position += 1
    return masters


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    box: tuple
    x: int
    y: int


class Def:
    """The parts of a DEF that the checks read; coordinates stay in database units."""

    def __init__(self, path, nets=True):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.path = str(path)
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.die = tuple(int(value) for value in die.groups())

        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, step_y = found.groups()
            self.rows.append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

        self.components = {}
        for entry in self._section(text, "COMPONENTS").split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[plain(name)] = Component(plain(name), master, status, int(x), int(y), orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[plain(name)] = Component(plain(name), master, "UNPLACED", 0, 0, "N")

        self.pins = {}
        for entry in self._section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            name = plain(name.group(1))
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = Pin(
                name, plain(net.group(1)) if net else "", direction.group(1) if direction else "",
                use.group(1) if use else "SIGNAL", layer.group(1) if layer else "",
                tuple(int(value) for value in layer.groups()[1:]) if layer else (0, 0, 0, 0),
                int(place.group(1)) if place else None, int(place.group(2)) if place else None)

        self.special_layers = {}
        for entry in self._section(text, "SPECIALNETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d", entry))
                layers |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", entry))
                self.special_layers.setdefault(plain(name.group(1)), set()).update(layers)

        self.nets = {}
        self.net_layers = {}
        if nets:
            for entry in self._section(text, "NETS").split(";"):
                head = re.match(r"\s*-\s+(\S+)", entry)
                if not head:
                    continue
                name = plain(head.group(1))
                connections = entry.split("+", 1)
                self.nets[name] = [(plain(inst), pin) for inst, pin in
                                   re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[0][head.end():])]
                if len(connections) > 1:
                    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", connections[1]))
                    if layers:
                        self.net_layers[name] = layers

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def microns(self, value):
        return value / self.units

    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        return min(b - a for a, b in zip(heights, heights[1:]))

    def row_boxes(self):
        height = self.row_height()
        return [(x, y, x + count_x * max(step_x, 1), y + max(count_y * step_y, height))
                for x, y, count_x, count_y, step_x, step_y in self.rows]

    def row_box(self):
        """Bounding box of the rows, which is the core as the floorplan made it."""
        boxes = self.row_boxes()
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def pin_connections(self):
        """(instance, pin) to net name."""
        table = {}
        for net, connections in self.nets.items():
            for connection in connections:
                table[connection] = net
        return table


def transformed_box(box, width, height, orient):
    """A box in a master's own coordinates, in the placed instance's, origin at its lower left."""
    x1, y1, x2, y2 = box
    if orient in ("E", "W", "FE", "FW"):
        raise ValueError(f"rotated orientation {orient}")
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x1, y1, x2, y2)


def placed_box(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def read_verilog_instances(path):
    """Instances of a flat gate-level netlist: name to (cell, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
    for part in body.split(";\n"):
        found = statement.match(part + ";")
        if not found or found.group(1) in keywords:
            continue
        cell, name, pins = found.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            connections[pin] = plain(net.strip())
        instances[plain(name)] = (cell, connections)
    return instances, text
