#!/usr/bin/env python3
"""Test-mode timing reports held to positive slack in every group of ends."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("se_pins", "te_pins", "reset_terms", "gate_enables", "sync_stage", "capture", "collar_read", "collar_write")
OPTIONAL_GROUPS = ("other",)
NUMBER = r"(-?\d+(?:\.\d+)?)"

# Capture may be timed stricter than the patterns and the specification, never looser
SETUP_UNCERTAINTY_SHARE = 0.03
HOLD_UNCERTAINTY_PS = 8.0
# Hold through the collars keeps the hold repair's margin at FF
COLLAR_HOLD_FLOOR_PS = 15.0
COLLAR_GROUPS = ("collar_read", "collar_write")
TOLERANCE_PS = 0.05

HEADER = [
    ("title", re.compile(r"^Test-mode timing, revision (\S+), corner (ss|ff)$")),
    ("database", re.compile(r"^database (\S+)$")),
    ("parasitics", re.compile(r"^parasitics (\S+)$")),
    ("patterns", re.compile(r"^patterns (\S+)$")),
    ("inputs", re.compile(r"^inputs (as the patterns give|moved to the clock edge)$")),
    ("annotation", re.compile(r"^unannotated drivers (\d+), none with a load$")),
    ("clock", re.compile(rf"^clock period {NUMBER} ps, rise {NUMBER} ps, fall {NUMBER} ps$")),
    ("scan_en", re.compile(rf"^input scan_en changes at {NUMBER} ps, input delay {NUMBER} ps$")),
    ("rst_n", re.compile(rf"^input rst_n changes at {NUMBER} ps, input delay {NUMBER} ps$")),
    ("uncertainty", re.compile(rf"^uncertainty setup {NUMBER} ps, hold {NUMBER} ps$")),
    ("cells", re.compile(r"^cells scan flops (\d+), clock gates (\d+)$")),
    ("capture", re.compile(rf"^capture with scan_mode 1 and scan_en 0, period {NUMBER} ps, "
                           rf"uncertainty setup {NUMBER} ps, hold {NUMBER} ps$")),
    ("collars", re.compile(r"^collars shadow flops (\d+), read by (\d+) cells, unread (\d+)$")),
]
GROUP_LINE = re.compile(r"^group (\w+): .+$")
ENDPOINTS_LINE = re.compile(r"^endpoints (\d+)$")
SLACK_LINE = re.compile(rf"^(setup|hold) slack {NUMBER} ps at (\S+)$")
PATH_LINE = re.compile(r"^  \S.*$")
END_LINE = re.compile(r"^end (\w+)$")
RUN_TIME_LINE = re.compile(r"^run time (\d+) s$")


class ReportError(Exception):
    pass


def parse(path):
    lines = Path(path).read_text().splitlines()
    header = {}
    position = 0
    for key, pattern in HEADER:
        while position < len(lines) and not lines[position].strip():
            position += 1
        if position >= len(lines):
            raise ReportError(f"ends before its {key} line")
        match = pattern.match(lines[position])
        if not match:
            raise ReportError(f"line {position + 1} is not the {key} line: {lines[position]!r}")
        header[key] = match.groups()
        position += 1

    groups = {}
    current = None
    check = None
    run_time = None
    finished = False
    for number, line in enumerate(lines[position:], start=position + 1):
        if finished:
            raise ReportError(f"line {number} after the end of the report: {line!r}")
        if not line.strip():
            continue
        if current is None:
            match = GROUP_LINE.match(line)
            if match:
                current = match.group(1)
                if current not in GROUPS + OPTIONAL_GROUPS:
                    raise ReportError(f"line {number}: unknown group {current}")
                if current in groups:
                    raise ReportError(f"line {number}: group {current} given twice")
                groups[current] = {"endpoints": None, "setup": None, "hold": None}
                check = None
                continue
            match = RUN_TIME_LINE.match(line)
            if match:
                run_time = int(match.group(1))
                continue
            if line == "end of report":
                finished = True
                continue
            raise ReportError(f"line {number} not understood: {line!r}")
        group = groups[current]
        match = ENDPOINTS_LINE.match(line)
        if match and group["endpoints"] is None:
            group["endpoints"] = int(match.group(1))
            continue
        match = SLACK_LINE.match(line)
        if match and group["endpoints"] is not None and group[match.group(1)] is None:
            check = match.group(1)
            group[check] = {"slack": float(match.group(2)), "end": match.group(3), "lines": []}
            continue
        if PATH_LINE.match(line) and check is not None:
            group[check]["lines"].append(line.strip())
            continue
        match = END_LINE.match(line)
        if match and match.group(1) == current:
            current = None
            continue
        raise ReportError(f"line {number} not understood in group {current}: {line!r}")
    if current is not None:
        raise ReportError(f"group {current} has no end line")
    if not finished:
        raise ReportError("no 'end of report' line, so the report is cut short")
    return header, groups, run_time


def check_report(path):
    """Returns the table rows and the failures of one report."""
    try:
        header, groups, run_time = parse(path)
    except (OSError, ReportError) as error:
        return [], [f"FAIL {path}: {error}"], None
    revision, corner = header["title"]
    label = f"{revision} {corner}"
    failures = []

    period, rise, _ = (float(value) for value in header["clock"])
    for signal in ("scan_en", "rst_n"):
        change, delay = (float(value) for value in header[signal])
        expected = (change - rise) % period
        if abs(expected - delay) > 0.05:
            failures.append(f"FAIL {label} {signal}: input delay {delay:.1f} ps where the patterns give {expected:.1f} ps")

    capture_period, setup_uncertainty, hold_uncertainty = (float(value) for value in header["capture"])
    if capture_period > period + TOLERANCE_PS:
        failures.append(f"FAIL {label} capture: period {capture_period:.1f} ps, longer than the patterns' {period:.1f} ps")
    if setup_uncertainty < SETUP_UNCERTAINTY_SHARE * capture_period - TOLERANCE_PS:
        failures.append(f"FAIL {label} capture: setup uncertainty {setup_uncertainty:.1f} ps, "
                        f"below {SETUP_UNCERTAINTY_SHARE:.0%} of the period")
    if hold_uncertainty < HOLD_UNCERTAINTY_PS - TOLERANCE_PS:
        failures.append(f"FAIL {label} capture: hold uncertainty {hold_uncertainty:.1f} ps, "
                        f"below {HOLD_UNCERTAINTY_PS:.1f} ps")

    scan_flops, clock_gates = (int(value) for value in header["cells"])
    shadow_flops, _, unread = (int(value) for value in header["collars"])
    if shadow_flops == 0:
        failures.append(f"FAIL {label} collars: no shadow flops in the layout")
    if unread:
        failures.append(f"FAIL {label} collars: {unread} shadow flops drive nothing besides their scan links")
    expected_ends = {"se_pins": scan_flops, "te_pins": clock_gates, "collar_write": shadow_flops}
    rows = []
    for name in GROUPS + OPTIONAL_GROUPS:
        group = groups.get(name)
        if group is None:
            if name in GROUPS:
                failures.append(f"FAIL {label} {name}: no such group in the report")
            continue
        ends = group["endpoints"] or 0
        if ends == 0:
            failures.append(f"FAIL {label} {name}: no endpoints")
        if name in expected_ends and ends != expected_ends[name]:
            failures.append(f"FAIL {label} {name}: {ends} endpoints timed of {expected_ends[name]} in the layout")
        slacks = []
        for check in ("setup", "hold"):
            found = group[check]
            if found is None:
                if ends:
                    failures.append(f"FAIL {label} {name} {check}: no worst path in the report")
                slacks.append(None)
                continue
            if not found["lines"]:
                failures.append(f"FAIL {label} {name} {check}: worst path without its lines")
            floor = COLLAR_HOLD_FLOOR_PS if (name in COLLAR_GROUPS and check == "hold" and corner == "ff") else 0.0
            if found["slack"] < floor:
                failures.append(f"FAIL {label} {name} {check} {found['slack']:.1f} ps at {found['end']}"
                                + (f", below {floor:.0f} ps" if floor else ""))
            slacks.append(found["slack"])
        rows.append((revision, corner, name, ends, *slacks))
    return rows, failures, run_time


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of the test-mode timing script")
    arguments = parser.parse_args()

    failures = []
    print(f"{'revision':9} {'corner':6} {'group':13} {'ends':>6} {'setup, ps':>10} {'hold, ps':>10} {'run, s':>7}")
    for path in arguments.reports:
        rows, found, run_time = check_report(path)
        failures += found
        for revision, corner, name, ends, setup, hold in rows:
            run = "" if run_time is None else str(run_time)
            print(f"{revision:9} {corner:6} {name:13} {ends:6d} {slack_text(setup):>10} {slack_text(hold):>10} {run:>7}")
    for failure in failures:
        print(failure)
    print("TEST TIMING FAIL" if failures else "TEST TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
