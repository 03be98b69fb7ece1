#!/usr/bin/env python3
"""Stuck-at test record of one revision, for its hand-off views."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CLASSES = ("capture", "chain", "memory_test", "tied", "blocked", "redundant", "sram_control", "sram_observe",
           "not_resolved")
CLASS_TITLES = {
    "capture": "capture", "chain": "chain test", "memory_test": "memory test", "tied": "tied", "blocked": "blocked",
    "redundant": "redundant", "sram_control": "SRAM control", "sram_observe": "SRAM observe",
    "not_resolved": "not resolved",
}
PERIODS = {"base": 980, "eco": 940, "grade": 909}
TIMING_ROW = re.compile(r"^(base|eco|grade)\s+(ss|ff)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)")
PATTERNS_PASS = re.compile(r"^PATTERNS PASS: (\d+) patterns, (\d+) bits compared")
STIL_PATTERN = re.compile(r'^\s*"pattern (\d+)":', re.M)


class RecordError(Exception):
    pass


def need(mapping, key, where):
    if key not in mapping:
        raise RecordError(f"{where} has no '{key}'")
    return mapping[key]


def read_summary(path):
    summary = json.loads(Path(path).read_text())
    classes = need(summary, "classes", path)
    missing = [name for name in CLASSES if name not in classes]
    if missing:
        raise RecordError(f"{path}: classes without {', '.join(missing)}")
    faults = need(summary, "faults", path)
    total = need(faults, "uncollapsed", path)
    if sum(classes[name] for name in CLASSES) != total:
        raise RecordError(f"{path}: the classes add up to {sum(classes.values())}, not {total}")
    units = need(summary, "units", path)
    if sum(sum(row.get(name, 0) for name in CLASSES) for row in units.values()) != total:
        raise RecordError(f"{path}: the unit table does not add up to {total}")
    return summary


def read_timing(path, revision):
    rows = []
    verdict = None
    for line in Path(path).read_text().splitlines():
        match = TIMING_ROW.match(line)
        if match and match.group(1) == revision:
            rows.append(match.groups()[1:])
        if line in ("TEST TIMING PASS", "TEST TIMING FAIL"):
            verdict = line
    if verdict is None:
        raise RecordError(f"{path}: no verdict line")
    corners = {row[0] for row in rows}
    if corners != {"ss", "ff"}:
        raise RecordError(f"{path}: revision {revision} has corners {sorted(corners)}, not ss and ff")
    return rows, verdict


def read_patterns(path):
    for line in Path(path).read_text().splitlines():
        match = PATTERNS_PASS.match(line)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise RecordError(f"{path}: no PATTERNS PASS line")


def percent(value):
    return f"{value:.2f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, choices=sorted(PERIODS))
    parser.add_argument("--stil", required=True)
    parser.add_argument("--summary", required=True, help="the generator's figures of the base")
    parser.add_argument("--timing", required=True, help="summary of the test-mode timing check")
    parser.add_argument("--patterns", required=True, help="log of the pattern simulation on this revision")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        stil_text = Path(arguments.stil).read_text()
        labels = [int(number) for number in STIL_PATTERN.findall(stil_text)]
        if not labels or labels != list(range(len(labels))):
            raise RecordError(f"{arguments.stil}: pattern labels are not 0 to N in order")
        summary = read_summary(arguments.summary)
        patterns = need(summary, "patterns", arguments.summary)
        if need(patterns, "total", arguments.summary) != len(labels):
            raise RecordError(f"{arguments.summary} gives {patterns['total']} patterns, the STIL file {len(labels)}")
        timing_rows, timing_verdict = read_timing(arguments.timing, arguments.revision)
        simulated, compared = read_patterns(arguments.patterns)
        if simulated != len(labels):
            raise RecordError(f"{arguments.patterns}: {simulated} patterns simulated, the STIL file has {len(labels)}")
    except (OSError, ValueError, RecordError) as error:
        print(f"TEST RECORD FAIL: {error}")
        return 1

    revision = arguments.revision
    faults = summary["faults"]
    classes = summary["classes"]
    total = faults["uncollapsed"]
    digest = hashlib.sha256(stil_text.encode()).hexdigest()[:16]
    lines = [
        f"Stuck-at test record, revision {revision} ({PERIODS[revision]} ps)",
        "",
        f"pattern file          asrc_slice.stil, sha256 {digest}",
        f"generated on          the base's routed netlist ({summary.get('netlist', 'netlist not named')})",
        f"patterns              {patterns['total']} (chain test 1, capture {patterns['capture']})",
        f"vectors               {summary['vectors']}, test time {summary['test_time_us']:.1f} us at 10 ns",
        f"faults                {total} uncollapsed, {faults['collapsed']} collapsed",
        "",
        f"{'class':16} {'faults':>9} {'share':>8}",
    ]
    for name in CLASSES:
        lines.append(f"{CLASS_TITLES[name]:16} {classes[name]:9d} {100 * classes[name] / total:7.3f}%")
    lines += [
        f"{'total':16} {total:9d}",
        "",
        f"test coverage         {percent(summary['test_coverage'])} (ports controlled and observed), the aim at "
        f"least 98%: {'met' if summary['test_coverage'] >= 98.0 else 'missed, an open item'}",
        f"fault coverage        {percent(summary['fault_coverage'])}",
        f"ports unknown         {percent(summary['test_coverage_ports_unknown'])} test coverage",
    ]
    not_resolved = summary.get("not_resolved", {})
    share = 100.0 * classes["not_resolved"] / total
    lines.append(f"not resolved          {classes['not_resolved']} ({share:.3f}%), the aim at most 0.1%: "
                 f"{'met' if share <= 0.1 else 'missed, an open item'}")
    if not_resolved:
        lines.append("not resolved by unit  " + ", ".join(f"{unit} {count}" for unit, count in sorted(not_resolved.items())))
    lines += [
        "",
        f"pattern simulation    {simulated} patterns, {compared} bits compared, every one matching,",
        f"                      on this revision's routed netlist",
        "",
        f"{'test-mode timing':16} {'group':13} {'ends':>6} {'setup, ps':>10} {'hold, ps':>10}",
    ]
    for corner, group, ends, setup, hold in timing_rows:
        lines.append(f"{corner:16} {group:13} {int(ends):6d} {setup:>10} {hold:>10}")
    lines.append(timing_verdict)
    if revision != "base":
        lines += ["", "The figures above the simulation are the base's. This revision has the base's logic",
                  "with other thresholds, sizes and hold buffers, and is tested with the base's patterns."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"TEST RECORD {revision}: {arguments.out}")
    return 0 if timing_verdict == "TEST TIMING PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
