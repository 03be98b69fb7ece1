#!/usr/bin/env python3
"""Reads the stuck-at patterns' STIL file and writes the stimulus of the pattern testbench."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};:=!])
  | (?P<word>[A-Za-z0-9_.#%/\\\-\[\]]+)
""", re.VERBOSE | re.DOTALL)

TIME = re.compile(r"^\s*(\d+(?:\.\d*)?|\.\d+)\s*(ns|ps)\s*$")
PATTERN_LABEL = re.compile(r"^pattern (\d+)$")


class StilError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


class Statement:
    """Words up to a semicolon, or words followed by a block, or a label."""

    __slots__ = ("words", "block", "line", "label")

    def __init__(self, words, block, line, label=None):
        self.words = words
        self.block = block
        self.line = line
        self.label = label

    @property
    def head(self):
        return self.words[0].text if self.words else ""


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise StilError(f"line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, position, closing):
    """Statements until the closing brace (or the end of the file at the top)."""
    statements = []
    words = []
    while True:
        if position >= len(tokens):
            if closing:
                raise StilError("end of file inside a block")
            if words:
                raise StilError(f"line {words[0].line}: statement without ';' at the end of the file")
            return statements, position
        token = tokens[position]
        if token.kind == "punctuation" and token.text == "}":
            if not closing:
                raise StilError(f"line {token.line}: '}}' without a block")
            if words:
                raise StilError(f"line {words[0].line}: statement without ';' before '}}'")
            return statements, position + 1
        if token.kind == "punctuation" and token.text == ";":
            if not words:
                raise StilError(f"line {token.line}: empty statement")
            statements.append(Statement(words, None, words[0].line))
            words = []
            position += 1
        elif token.kind == "punctuation" and token.text == "{":
            if not words:
                raise StilError(f"line {token.line}: block without a keyword")
            block, position = parse_block(tokens, position + 1, True)
            statements.append(Statement(words, block, words[0].line))
            words = []
        elif token.kind == "annotation":
            if not words or [word.text for word in words] != ["Ann"]:
                raise StilError(f"line {token.line}: annotation outside 'Ann'")
            statements.append(Statement(words + [token], None, words[0].line))
            words = []
            position += 1
        elif (token.kind == "punctuation" and token.text == ":" and len(words) == 1
              and words[0].kind == "string"):
            statements.append(Statement([], None, words[0].line, label=unquote(words[0])))
            words = []
            position += 1
        else:
            words.append(token)
            position += 1


def unquote(token):
    if token.kind != "string":
        raise StilError(f"line {token.line}: expected a quoted name, found {token.text}")
    return token.text[1:-1]


def time_ps(token):
    if token.kind != "expression":
        raise StilError(f"line {token.line}: expected a time in quotes, found {token.text}")
    match = TIME.match(token.text[1:-1])
    if match is None:
        raise StilError(f"line {token.line}: time {token.text} is not a number of ns or ps")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    if abs(value - round(value)) > 1e-6:
        raise StilError(f"line {token.line}: time {token.text} is not a whole number of ps")
    return int(round(value))


def ignore_annotations(block):
    return [statement for statement in block if statement.head != "Ann"]


class Patterns:
    def __init__(self):
        self.title = ""
        self.source = ""
        self.inputs = []
        self.outputs = []
        self.scan_inputs = set()
        self.scan_outputs = set()
        self.groups = {}
        self.chains = []
        self.timing = {}
        self.waveform_table = ""
        self.shift_inputs = ""
        self.shift_outputs = ""
        self.clock = None
        self.events = []
        self.pattern_count = 0


def read_header(patterns, block):
    for statement in block:
        if statement.head == "Title" and len(statement.words) == 2:
            patterns.title = unquote(statement.words[1])
        elif statement.head == "Source" and len(statement.words) == 2:
            patterns.source = unquote(statement.words[1])
        elif statement.head != "Ann":
            raise StilError(f"line {statement.line}: unknown Header statement {statement.head}")


def read_signals(patterns, block):
    seen = set()
    for statement in ignore_annotations(block):
        if len(statement.words) != 2 or statement.words[1].text not in ("In", "Out"):
            raise StilError(f"line {statement.line}: a signal must be '\"name\" In' or '\"name\" Out'")
        name = unquote(statement.words[0])
        if name in seen:
            raise StilError(f"line {statement.line}: signal {name} declared twice")
        seen.add(name)
        direction = statement.words[1].text
        (patterns.inputs if direction == "In" else patterns.outputs).append(name)
        if statement.block is not None:
            attributes = [[word.text for word in inner.words] for inner in statement.block]
            wanted = ["ScanIn"] if direction == "In" else ["ScanOut"]
            if attributes != [wanted]:
                raise StilError(f"line {statement.line}: signal {name} has attributes {attributes}")
            (patterns.scan_inputs if direction == "In" else patterns.scan_outputs).add(name)


def read_groups(patterns, block):
    declared = set(patterns.inputs) | set(patterns.outputs)
    for statement in ignore_annotations(block):
        if (len(statement.words) != 3 or statement.words[1].text != "=" or statement.words[2].kind != "expression"
                or statement.block is not None):
            raise StilError(f"line {statement.line}: a group must be '\"name\" = '\"a\" + \"b\"''")
        name = unquote(statement.words[0])
        if name in patterns.groups or name in declared:
            raise StilError(f"line {statement.line}: group name {name} is used twice")
        members = []
        for part in statement.words[2].text[1:-1].split("+"):
            part = part.strip()
            if not (len(part) >= 2 and part[0] == '"' and part[-1] == '"'):
                raise StilError(f"line {statement.line}: group {name} holds {part!r}, not a quoted signal")
            member = part[1:-1]
            if member not in declared:
                raise StilError(f"line {statement.line}: group {name} names the undeclared signal {member}")
            if member in members:
                raise StilError(f"line {statement.line}: group {name} names {member} twice")
            members.append(member)
        patterns.groups[name] = members


def check_groups(patterns):
    clocks = [name for name in patterns.inputs if name not in patterns.groups.get("_pi", [])]
    wanted = {
        "_pi": [name for name in patterns.inputs if name not in clocks],
        "_po": list(patterns.outputs),
        "_si": None,
        "_so": None,
    }
    for name in wanted:
        if name not in patterns.groups:
            raise StilError(f"SignalGroups has no group {name}")
    if len(clocks) != 1:
        raise StilError(f"every input but the clock must be in _pi; left out: {clocks}")
    patterns.clock = clocks[0]
    for name in ("_pi", "_po"):
        if sorted(patterns.groups[name]) != sorted(wanted[name]):
            raise StilError(f"group {name} is not every {'input but the clock' if name == '_pi' else 'output'}")
    if set(patterns.groups["_si"]) != patterns.scan_inputs:
        raise StilError("group _si is not the set of ScanIn signals")
    if set(patterns.groups["_so"]) != patterns.scan_outputs:
        raise StilError("group _so is not the set of ScanOut signals")
    extra = set(patterns.groups) - set(wanted)
    if extra:
        raise StilError(f"unknown signal groups {sorted(extra)}")


def read_scan_structures(patterns, block):
    for statement in ignore_annotations(block):
        if statement.head != "ScanChain" or len(statement.words) != 2 or statement.block is None:
            raise StilError(f"line {statement.line}: ScanStructures holds only ScanChain blocks")
        chain = {"name": unquote(statement.words[1]), "line": statement.line}
        for inner in ignore_annotations(statement.block):
            key = inner.head
            if key in chain:
                raise StilError(f"line {inner.line}: {key} given twice in chain {chain['name']}")
            words = inner.words
            if key == "ScanLength" and len(words) == 2 and words[1].text.isdigit():
                chain[key] = int(words[1].text)
            elif key == "ScanInversion" and len(words) == 2 and words[1].text in ("0", "1"):
                chain[key] = int(words[1].text)
            elif key in ("ScanIn", "ScanOut", "ScanMasterClock") and len(words) == 2:
                chain[key] = unquote(words[1])
            elif key == "ScanCells":
                cells = []
                inverted = False
                for word in words[1:]:
                    if word.kind == "punctuation" and word.text == "!":
                        if inverted:
                            raise StilError(f"line {word.line}: '!' twice before a cell")
                        inverted = True
                    else:
                        cells.append((unquote(word), inverted))
                        inverted = False
                if inverted:
                    raise StilError(f"line {inner.line}: '!' after the last cell")
                chain[key] = cells
            else:
                raise StilError(f"line {inner.line}: unknown or malformed ScanChain statement {key}")
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock", "ScanCells"):
            if key not in chain:
                raise StilError(f"line {chain['line']}: chain {chain['name']} has no {key}")
        if len(chain["ScanCells"]) != chain["ScanLength"]:
            raise StilError(f"chain {chain['name']}: ScanLength {chain['ScanLength']} but "
                            f"{len(chain['ScanCells'])} cells")
        patterns.chains.append(chain)


def check_chains(patterns):
    if not patterns.chains:
        raise StilError("no scan chain")
    for key, wanted in (("ScanIn", patterns.scan_inputs), ("ScanOut", patterns.scan_outputs)):
        found = [chain[key] for chain in patterns.chains]
        if sorted(found) != sorted(wanted) or len(set(found)) != len(found):
            raise StilError(f"the chains' {key} signals are not the {key} signals, each once")
    for chain in patterns.chains:
        if chain["ScanMasterClock"] != patterns.clock:
            raise StilError(f"chain {chain['name']} is clocked by {chain['ScanMasterClock']}, not {patterns.clock}")
    names = [cell for chain in patterns.chains for cell, _ in chain["ScanCells"]]
    if len(set(names)) != len(names):
        raise StilError("a scan cell stands in two chains or twice in one")


def read_timing(patterns, block):
    tables = ignore_annotations(block)
    if len(tables) != 1 or tables[0].head != "WaveformTable" or len(tables[0].words) != 2:
        raise StilError("Timing must hold exactly one WaveformTable")
    table = tables[0]
    patterns.waveform_table = unquote(table.words[1])
    period = None
    definitions = {}
    for statement in ignore_annotations(table.block):
        if statement.head == "Period" and len(statement.words) == 2 and statement.block is None:
            period = time_ps(statement.words[1])
        elif statement.head == "Waveforms" and len(statement.words) == 1 and statement.block is not None:
            for entry in ignore_annotations(statement.block):
                if len(entry.words) != 1 or entry.block is None:
                    raise StilError(f"line {entry.line}: a waveform entry is '\"signal or group\" {{ ... }}'")
                target = unquote(entry.words[0])
                for shape in ignore_annotations(entry.block):
                    if len(shape.words) != 1 or shape.block is None:
                        raise StilError(f"line {shape.line}: a waveform is 'CHARACTERS {{ events }}'")
                    characters = shape.words[0].text
                    events = []
                    for event in shape.block:
                        if len(event.words) != 2 or event.block is not None:
                            raise StilError(f"line {event.line}: an event is ''time' EVENTS;'")
                        events.append((time_ps(event.words[0]), event.words[1].text.split("/")))
                    for index, character in enumerate(characters):
                        shape_events = []
                        for at, codes in events:
                            if len(codes) == 1:
                                shape_events.append((at, codes[0]))
                            elif len(codes) == len(characters):
                                shape_events.append((at, codes[index]))
                            else:
                                raise StilError(f"line {shape.line}: {len(codes)} events for "
                                                f"{len(characters)} characters")
                        key = (target, character)
                        if key in definitions:
                            raise StilError(f"line {shape.line}: waveform {character} of {target} given twice")
                        definitions[key] = shape_events
        else:
            raise StilError(f"line {statement.line}: unknown WaveformTable statement {statement.head}")
    if period is None:
        raise StilError("the WaveformTable has no Period")
    check_waveforms(patterns, period, definitions)


def check_waveforms(patterns, period, definitions):
    """Only the pre-clock strobe protocol is known: inputs, then the strobe window, then one clock pulse."""
    targets = {target for target, _ in definitions}
    if targets != {"_pi", "_po", patterns.clock}:
        raise StilError(f"waveforms are given for {sorted(targets)}, not for _pi, _po and {patterns.clock}")

    def shape(target, character):
        if (target, character) not in definitions:
            raise StilError(f"no waveform {character} for {target}")
        return definitions[(target, character)]

    if {character for target, character in definitions if target == "_pi"} != {"0", "1"}:
        raise StilError("_pi must have exactly the waveforms 0 and 1")
    drive_0 = shape("_pi", "0")
    drive_1 = shape("_pi", "1")
    if len(drive_0) != 1 or len(drive_1) != 1 or drive_0[0][1] != "D" or drive_1[0][1] != "U" \
            or drive_0[0][0] != drive_1[0][0]:
        raise StilError("_pi's 0 and 1 must each be one D or U event at the same time")
    input_time = drive_0[0][0]

    if {character for target, character in definitions if target == "_po"} != {"L", "H", "X"}:
        raise StilError("_po must have exactly the waveforms L, H and X")
    windows = {}
    for character in "LHX":
        events = shape("_po", character)
        codes = [code for _, code in events]
        if codes != ["X", character, "X"] or not events[0][0] < events[1][0] < events[2][0]:
            raise StilError(f"_po's {character} must be X, then {character}, then X at rising times")
        windows[character] = (events[1][0], events[2][0])
    if len(set(windows.values())) != 1:
        raise StilError("_po's L, H and X must strobe at the same time")
    strobe, strobe_end = windows["L"]

    if {character for target, character in definitions if target == patterns.clock} != {"0", "P"}:
        raise StilError(f"{patterns.clock} must have exactly the waveforms 0 and P")
    low = shape(patterns.clock, "0")
    pulse = shape(patterns.clock, "P")
    if [code for _, code in low] != ["D"] or [code for _, code in pulse] != ["D", "U", "D"] \
            or not pulse[0][0] < pulse[1][0] < pulse[2][0] or low[0][0] != pulse[0][0]:
        raise StilError(f"{patterns.clock}'s 0 must be D, and P must be D, U, D at rising times")
    rise = pulse[1][0]
    fall = pulse[2][0]

    if not (0 <= input_time < strobe < strobe_end <= rise < fall < period):
        raise StilError(f"times input {input_time}, strobe {strobe} to {strobe_end}, clock {rise} to {fall} "
                        f"and period {period} ps are not in the pre-clock strobe order")
    patterns.timing = {"period": period, "input": input_time, "strobe": strobe, "rise": rise, "fall": fall}


def assignments(statement, allowed):
    """The '"target" = DATA;' statements of a V or C block, as a dict."""
    values = {}
    for inner in ignore_annotations(statement.block):
        words = inner.words
        if len(words) < 3 or words[1].text != "=" or inner.block is not None:
            raise StilError(f"line {inner.line}: expected '\"signal\" = DATA;'")
        target = unquote(words[0])
        if target not in allowed:
            raise StilError(f"line {inner.line}: {target} cannot be assigned here")
        if target in values:
            raise StilError(f"line {inner.line}: {target} assigned twice")
        data = "".join(word.text for word in words[2:])
        if "\\" in data:
            raise StilError(f"line {inner.line}: data of {target} uses a repeat or escape, which is not known")
        if any(word.kind != "word" for word in words[2:]):
            raise StilError(f"line {inner.line}: data of {target} is not plain characters")
        values[target] = (data, inner.line)
    return values


def read_procedures(patterns, block):
    found = {}
    for statement in ignore_annotations(block):
        if len(statement.words) != 1 or statement.block is None:
            raise StilError(f"line {statement.line}: a procedure is '\"name\" {{ ... }}'")
        found[unquote(statement.words[0])] = statement
    if sorted(found) != ["capture", "load_unload"]:
        raise StilError(f"procedures are {sorted(found)}, not capture and load_unload")
    group_size = {name: len(members) for name, members in patterns.groups.items()}
    group_size[patterns.clock] = 1

    body = ignore_annotations(found["load_unload"].block)
    if [statement.head for statement in body] != ["W", "C", "Shift"]:
        raise StilError(f"line {found['load_unload'].line}: load_unload must be W, C and Shift")
    check_waveform_table(patterns, body[0])
    condition = assignments(body[1], ("_pi", "_po", patterns.clock))
    if sorted(condition) != sorted(["_pi", "_po", patterns.clock]):
        raise StilError(f"line {body[1].line}: load_unload's C must set _pi, _po and {patterns.clock}")
    shift_pi = check_data(patterns, "_pi", *condition["_pi"], "01")
    shift_po = check_data(patterns, "_po", *condition["_po"], "LHX")
    if condition[patterns.clock][0] != "0":
        raise StilError(f"line {body[1].line}: load_unload's C must hold {patterns.clock} at 0")
    shift = ignore_annotations(body[2].block)
    if len(body[2].words) != 1 or len(shift) != 1 or shift[0].head != "V":
        raise StilError(f"line {body[2].line}: Shift must hold exactly one V")
    vector = assignments(shift[0], ("_si", "_so", patterns.clock))
    if sorted(vector) != sorted(["_si", "_so", patterns.clock]):
        raise StilError(f"line {shift[0].line}: the shift vector must set _si, _so and {patterns.clock}")
    for group in ("_si", "_so"):
        if vector[group][0] != "#" * group_size[group]:
            raise StilError(f"line {vector[group][1]}: {group} in the shift vector must be "
                            f"{group_size[group]} '#'")
    if vector[patterns.clock][0] != "P":
        raise StilError(f"line {shift[0].line}: the shift vector must pulse {patterns.clock}")
    patterns.shift_inputs = shift_pi
    patterns.shift_outputs = shift_po

    body = ignore_annotations(found["capture"].block)
    if [statement.head for statement in body] != ["W", "V"]:
        raise StilError(f"line {found['capture'].line}: capture must be W and V")
    check_waveform_table(patterns, body[0])
    vector = assignments(body[1], ("_pi", "_po", patterns.clock))
    if sorted(vector) != sorted(["_pi", "_po", patterns.clock]):
        raise StilError(f"line {body[1].line}: the capture vector must set _pi, _po and {patterns.clock}")
    for group in ("_pi", "_po"):
        if vector[group][0] != "#" * group_size[group]:
            raise StilError(f"line {vector[group][1]}: {group} in the capture vector must be "
                            f"{group_size[group]} '#'")
    if vector[patterns.clock][0] != "P":
        raise StilError(f"line {body[1].line}: the capture vector must pulse {patterns.clock}")


def check_waveform_table(patterns, statement):
    if len(statement.words) != 2 or unquote(statement.words[1]) != patterns.waveform_table:
        raise StilError(f"line {statement.line}: expected 'W \"{patterns.waveform_table}\"'")


def check_data(patterns, group, data, line, characters):
    size = len(patterns.groups[group]) if group in patterns.groups else 1
    if len(data) != size:
        raise StilError(f"line {line}: {group} needs {size} characters, found {len(data)}")
    wrong = set(data) - set(characters)
    if wrong:
        raise StilError(f"line {line}: {group} holds {''.join(sorted(wrong))}, only {characters} are known")
    return data


def read_pattern_flow(patterns, burst, execution, pattern):
    burst_body = ignore_annotations(burst.block)
    if (len(burst.words) != 2 or len(burst_body) != 1 or burst_body[0].head != "PatList"
            or len(ignore_annotations(burst_body[0].block or [])) != 1):
        raise StilError(f"line {burst.line}: PatternBurst must list one pattern block")
    listed = ignore_annotations(burst_body[0].block)[0]
    if len(listed.words) != 1 or unquote(listed.words[0]) != unquote(pattern.words[1]):
        raise StilError(f"line {listed.line}: PatternBurst does not list the Pattern block")
    execution_body = ignore_annotations(execution.block)
    if (len(execution_body) != 1 or execution_body[0].head != "PatternBurst"
            or len(execution_body[0].words) != 2 or unquote(execution_body[0].words[1]) != unquote(burst.words[1])):
        raise StilError(f"line {execution.line}: PatternExec must run the PatternBurst")


def read_patterns(patterns, block):
    """Labels, V and Call statements, turned into events for the testbench."""
    body = ignore_annotations(block)
    if not body or body[0].head != "W":
        raise StilError("the Pattern block must begin with W")
    check_waveform_table(patterns, body[0])
    by_input = {chain["ScanIn"]: chain for chain in patterns.chains}
    by_output = {chain["ScanOut"]: chain for chain in patterns.chains}
    current = None
    loaded = None
    ended = False
    captured = set()
    for statement in body[1:]:
        if statement.label is not None:
            if ended:
                raise StilError(f"line {statement.line}: label after \"end\"")
            if current != loaded:
                raise StilError(f"line {statement.line}: label \"{statement.label}\" before pattern {current}'s load")
            match = PATTERN_LABEL.match(statement.label)
            if statement.label == "end" and loaded is not None:
                ended = True
                current = "end"
            elif match and int(match.group(1)) == (0 if loaded is None else loaded + 1) and str(
                    int(match.group(1))) == match.group(1):
                current = int(match.group(1))
            else:
                raise StilError(f"line {statement.line}: label \"{statement.label}\" out of order "
                                f"(after pattern {loaded})")
            continue
        if statement.head == "V":
            if loaded is not None:
                raise StilError(f"line {statement.line}: a plain V is known only before the first load")
            vector = assignments(statement, ("_pi", "_po", patterns.clock))
            if sorted(vector) != sorted(["_pi", "_po", patterns.clock]):
                raise StilError(f"line {statement.line}: a V must set _pi, _po and {patterns.clock}")
            clock = vector[patterns.clock][0]
            if clock not in ("0", "P"):
                raise StilError(f"line {statement.line}: {patterns.clock} = {clock} is unknown")
            patterns.events.append(("vector", check_data(patterns, "_pi", *vector["_pi"], "01"),
                                    check_data(patterns, "_po", *vector["_po"], "LHX"), clock))
            continue
        if statement.head != "Call" or len(statement.words) != 2 or statement.block is None:
            raise StilError(f"line {statement.line}: only labels, V and Call are known in the Pattern block")
        procedure = unquote(statement.words[1])
        if procedure == "load_unload":
            if current is None or current == loaded:
                raise StilError(f"line {statement.line}: load_unload without its own label")
            allowed = set(by_input) | set(by_output)
            data = assignments(statement, allowed)
            owner = loaded
            loads = {}
            unloads = {}
            for signal, (values, line) in data.items():
                chain = by_input.get(signal) or by_output.get(signal)
                if len(values) != chain["ScanLength"]:
                    raise StilError(f"line {line}: {signal} has {len(values)} characters, its chain "
                                    f"{chain['ScanLength']}")
                if signal in by_input:
                    loads[chain["name"]] = check_characters(signal, values, line, "01")
                else:
                    unloads[chain["name"]] = check_characters(signal, values, line, "LHX")
            if owner is None and unloads:
                raise StilError(f"line {statement.line}: the first load_unload has unload data")
            if current == "end" and loads:
                raise StilError(f"line {statement.line}: the last load_unload has load data")
            if current != "end" and len(loads) != len(patterns.chains):
                raise StilError(f"line {statement.line}: pattern {current} does not load every chain")
            if owner is not None and len(unloads) != len(patterns.chains):
                raise StilError(f"line {statement.line}: the unload of pattern {owner} misses a chain")
            if owner not in (None, 0) and owner not in captured:
                raise StilError(f"line {statement.line}: pattern {owner} has no capture")
            patterns.events.append(("load", current, owner, loads, unloads))
            loaded = current
        elif procedure == "capture":
            if loaded in (None, 0, "end") or loaded in captured or current != loaded:
                raise StilError(f"line {statement.line}: capture must follow the load of a pattern from 1 on, once")
            vector = assignments(statement, ("_pi", "_po"))
            if sorted(vector) != ["_pi", "_po"]:
                raise StilError(f"line {statement.line}: capture needs _pi and _po")
            patterns.events.append(("capture", loaded, check_data(patterns, "_pi", *vector["_pi"], "01"),
                                    check_data(patterns, "_po", *vector["_po"], "LHX")))
            captured.add(loaded)
        else:
            raise StilError(f"line {statement.line}: unknown procedure {procedure}")
    if loaded != "end":
        raise StilError("the Pattern block does not end with the \"end\" unload")
    patterns.pattern_count = len(captured) + 1


def check_characters(signal, values, line, characters):
    wrong = set(values) - set(characters)
    if wrong:
        raise StilError(f"line {line}: {signal} holds {''.join(sorted(wrong))}, only {characters} are known")
    return values


def read(text):
    statements, _ = parse_block(tokenize(text), 0, False)
    if not statements or [word.text for word in statements[0].words] != ["STIL", "1.0"] or statements[0].block:
        raise StilError("the file does not begin with 'STIL 1.0;'")
    order = ["Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst", "PatternExec",
             "Procedures", "Pattern"]
    blocks = [statement for statement in statements[1:] if statement.head != "Ann"]
    found = [statement.head for statement in blocks]
    if found != order:
        raise StilError(f"top-level blocks are {found}, not {order}")
    for statement in blocks:
        if statement.block is None:
            raise StilError(f"line {statement.line}: {statement.head} without a block")
        if statement.head in ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "Procedures"):
            if len(statement.words) != 1:
                raise StilError(f"line {statement.line}: {statement.head} takes no name")
        elif statement.head == "PatternExec":
            if len(statement.words) > 2:
                raise StilError(f"line {statement.line}: PatternExec takes one name at most")
        elif len(statement.words) != 2:
            raise StilError(f"line {statement.line}: {statement.head} needs one name")
    section = dict(zip(found, blocks))
    patterns = Patterns()
    read_header(patterns, section["Header"].block)
    read_signals(patterns, section["Signals"].block)
    read_groups(patterns, section["SignalGroups"].block)
    check_groups(patterns)
    read_scan_structures(patterns, section["ScanStructures"].block)
    check_chains(patterns)
    read_timing(patterns, section["Timing"].block)
    read_pattern_flow(patterns, section["PatternBurst"], section["PatternExec"], section["Pattern"])
    read_procedures(patterns, section["Procedures"].block)
    read_patterns(patterns, section["Pattern"].block)
    return patterns


def write_stimulus(patterns, path, stil_name):
    """Line records that the pattern testbench reads with $fscanf, one word per field."""
    shifts = max(chain["ScanLength"] for chain in patterns.chains)
    pi = patterns.groups["_pi"]
    po = patterns.groups["_po"]
    timing = patterns.timing
    with open(path, "w") as out:
        out.write(f"stimulus 1 scripts/stil_read.py {stil_name}\n")
        out.write(f"timing {timing['period']} {timing['input']} {timing['strobe']} {timing['rise']} "
                  f"{timing['fall']}\n")
        out.write(f"clock {patterns.clock}\n")
        out.write(f"inputs {len(pi)}\n")
        out.write("".join(f"{name}\n" for name in pi))
        out.write(f"outputs {len(po)}\n")
        out.write("".join(f"{name}\n" for name in po))
        out.write(f"chains {len(patterns.chains)} {shifts}\n")
        for index, chain in enumerate(patterns.chains):
            out.write(f"chain {index} {chain['ScanLength']} {chain['ScanIn']} {chain['ScanOut']}\n")
            # Cells in strobe order, nearest scan_out first, with padding strobes named '-'
            cells = [name for name, _ in reversed(chain["ScanCells"])]
            cells += ["-"] * (shifts - len(cells))
            out.write("".join(f"{name}\n" for name in cells))
        out.write(f"shift {patterns.shift_inputs} {patterns.shift_outputs}\n")
        for event in patterns.events:
            if event[0] == "vector":
                _, inputs, outputs, clock = event
                out.write(f"vector {inputs} {outputs} {clock}\n")
            elif event[0] == "load":
                _, label, owner, loads, unloads = event
                out.write(f"load {-1 if label == 'end' else label} {-1 if owner is None else owner}\n")
                for index, chain in enumerate(patterns.chains):
                    load = loads.get(chain["name"], "0" * chain["ScanLength"])
                    unload = unloads.get(chain["name"], "X" * chain["ScanLength"])
                    padding = shifts - chain["ScanLength"]
                    out.write(f"{'0' * padding}{load} {unload}{'X' * padding}\n")
            else:
                _, label, inputs, outputs = event
                out.write(f"capture {label} {inputs} {outputs}\n")
        out.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--out", required=True, help="stimulus for the pattern testbench")
    arguments = parser.parse_args()
    try:
        with open(arguments.stil) as stil:
            patterns = read(stil.read())
    except (StilError, OSError, UnicodeDecodeError) as error:
        print(f"STIL ERROR {arguments.stil}: {error}")
        sys.exit(1)
    write_stimulus(patterns, arguments.out, arguments.stil.rsplit("/", 1)[-1])
    lengths = sorted({chain["ScanLength"] for chain in patterns.chains})
    compared = 0
    for event in patterns.events:
        if event[0] == "load":
            compared += sum(len(unload) - unload.count("X") for unload in event[4].values())
        elif event[0] == "capture":
            compared += len(event[3]) - event[3].count("X")
    print(f"STIL read: {arguments.stil}: {patterns.pattern_count} patterns (chain test and "
          f"{patterns.pattern_count - 1} captures), {len(patterns.chains)} chains of {lengths}, "
          f"{len(patterns.groups['_pi'])} inputs, {len(patterns.groups['_po'])} outputs, {compared} expected bits, "
          f"period {patterns.timing['period']} ps")


if __name__ == "__main__":
    main()
