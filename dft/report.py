"""Class table, fault list and figures of one generator run."""

import collections
import json

CLASSES = ["capture", "chain", "memory_test", "tied", "blocked", "redundant", "sram_control", "sram_observe",
           "not_resolved"]
UNDETECTED = CLASSES[2:]
DENOMINATOR_OUT = ("tied", "blocked", "redundant")
LEFT_TO_SRAMS = ("memory_test", "sram_control", "sram_observe")

COLLAPSING_RULE = (
    "A net with one load makes its driver pin and that load pin equivalent. An input stuck at a "
    "value that sets a one-output cell's output is equivalent to that output stuck at the value "
    "it sets, so buffers and inverters pass both values. Flops, clock gates and two-output cells "
    "are never collapsed through. Every figure counts the uncollapsed faults, each taking the "
    "result of its equivalence class.")


def coverage(counts, detected_keys=("capture", "chain")):
    total = sum(counts.values())
    detected = sum(counts.get(key, 0) for key in detected_keys)
    testable = total - sum(counts.get(key, 0) for key in DENOMINATOR_OUT)
    return (100.0 * detected / testable if testable else 0.0), (100.0 * detected / total if total else 0.0)


def table(rows, columns, cell, first_title="unit"):
    widths = [max(len(first_title), *(len(row) for row in rows), len("total"))]
    grid = []
    for row in rows:
        grid.append([cell(row, column) for column in columns])
    totals = [sum(line[k] for line in grid) for k in range(len(columns))]
    for k, column in enumerate(columns):
        widths.append(max(len(column), len(str(totals[k])), *(len(str(line[k])) for line in grid)))
    widths.append(max(len("total"), len(str(sum(totals)))))
    lines = []

    def line(values):
        text = values[0].ljust(widths[0])
        for value, width in zip(values[1:], widths[1:]):
            text += "  " + str(value).rjust(width)
        lines.append(text.rstrip())

    line([first_title] + list(columns) + ["total"])
    for row, values in zip(rows, grid):
        line([row] + values + [sum(values)])
    line(["total"] + totals + [sum(totals)])
    return lines


def write_faults(path, records):
    with open(path, "w") as out:
        out.write("instance\tpin\tvalue\tclass\tpattern\tunit\n")
        for record in records:
            pattern = "-" if record["pattern"] is None else str(record["pattern"])
            out.write(f"{record['instance']}\t{record['pin']}\t{record['value']}\t{record['class']}\t"
                      f"{pattern}\t{record['unit']}\n")


def sram_causes(records):
    """Faults left to the SRAMs, by class and cause."""
    return collections.Counter((record["class"], record["cause"]) for record in records
                               if record["class"] in LEFT_TO_SRAMS)


def redundant_cells(records):
    """Cells whose every fault is redundant: per unit, the count and the count per cell type."""
    classes = collections.defaultdict(set)
    unit_of = {}
    for record in records:
        classes[record["instance"]].add(record["class"])
        unit_of[record["instance"]] = (record["unit"], record["type"])
    result = collections.defaultdict(collections.Counter)
    for instance, names in classes.items():
        if names == {"redundant"}:
            unit, kind = unit_of[instance]
            result[unit][kind] += 1
    return result


def write_classes(path, netlist, records, uncollapsed, collapsed, ports_unknown, credits=None):
    units = sorted({record["unit"] for record in records})
    counts = collections.Counter((record["unit"], record["class"]) for record in records)
    lines = [f"Stuck-at faults of {netlist}", ""]
    lines.append(f"Faults: {uncollapsed} uncollapsed, {collapsed} collapsed. Every count below is uncollapsed.")
    lines.append("")
    lines.append("Collapsing rule. " + COLLAPSING_RULE)
    lines.append("")
    lines.extend(table(units, CLASSES, lambda unit, name: counts[(unit, name)]))
    totals = collections.Counter(record["class"] for record in records)
    test_coverage, fault_coverage = coverage(totals)
    lines.append("")
    lines.append(f"Test coverage {test_coverage:.3f}%, fault coverage {fault_coverage:.3f}%, "
                 f"test coverage with the ports unknown and unobserved {ports_unknown:.3f}%.")
    lines.append("")
    lines.append("Undetected faults by class, unit and cause")
    causes = collections.Counter((record["class"], record["unit"], record["cause"]) for record in records
                                 if record["class"] in UNDETECTED)
    for name in UNDETECTED:
        entries = sorted(((unit, cause, count) for (klass, unit, cause), count in causes.items() if klass == name),
                         key=lambda item: (item[0], -item[2], item[1]))
        lines.append("")
        lines.append(f"{name} ({totals.get(name, 0)})")
        for unit, cause, count in entries:
            lines.append(f"  {unit:<24} {count:>7}  {cause}")

    lines.append("")
    lines.append("Faults left to the SRAMs, by cause")
    lines.append("")
    for (name, cause), count in sorted(sram_causes(records).items(), key=lambda item: (item[0][0], -item[1])):
        lines.append(f"  {name:<14} {count:>7}  {cause}")

    cells = redundant_cells(records)
    shared = sum(1 for record in records if record["class"] == "redundant" and record["shared"])
    lines.append("")
    lines.append(f"Cells whose every fault is redundant: {sum(sum(c.values()) for c in cells.values())}. Of the "
                 f"{totals.get('redundant', 0)} redundant faults, {shared} are on a cell input that shares its net "
                 f"with another input of the same cell.")
    if cells:
        lines.append("")
    for unit in sorted(cells, key=lambda u: -sum(cells[u].values())):
        kinds = ", ".join(f"{kind} {count}" for kind, count in cells[unit].most_common(4))
        lines.append(f"  {unit:<24} {sum(cells[unit].values()):>7}  {kinds}")

    if credits is not None:
        lines.append("")
        lines.append(f"Chain test credits from the loop argument: {credits[0]} collapsed faults, {credits[1]} "
                     f"uncollapsed, each with its flop, cycle and bit in loop_credits.tsv")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_summary(path, figures):
    with open(path, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")


def read_faults(path):
    records = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "value", "class", "pattern", "unit"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                raise ValueError(f"{path}:{number}: {len(parts)} fields")
            records.append(parts)
    return records
