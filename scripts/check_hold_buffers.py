#!/usr/bin/env python3
"""Hold buffers of each revision by the kind of end they pad, the base held to its targets."""

import argparse
import json
import pathlib
import re
import sys

KINDS = ("scan_link", "sram_pin", "pass_through", "functional", "port_output", "unconstrained")
HEADER = "kind,unit,buffers"
ROW = re.compile(r"([a-z_]+),([^,\s]+),(\d+)")

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


# Buffers by kind from one revision's table, or None where it cannot be read whole
def read_table(name, path):
    path = pathlib.Path(path)
    if not path.is_file():
        report(f"{name} table", False, f"{path} is missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        report(f"{name} table", False, f"{path} does not begin with '{HEADER}'")
        return None
    counts = {}
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        found = ROW.fullmatch(line.strip())
        if not found or found.group(1) not in KINDS or found.group(1, 2) in seen:
            report(f"{name} table", False, f"line {number} of {path} not read: '{line}'")
            return None
        seen.add(found.group(1, 2))
        counts[found.group(1)] = counts.get(found.group(1), 0) + int(found.group(3))
    missing = [kind for kind in KINDS if kind not in counts]
    if missing:
        report(f"{name} table", False, f"no row of kind {', '.join(missing)} in {path}")
    return counts


# Figures of the base's sign-off run that the hold targets bound: the worst FF hold of
# both modes, and the standard cells' power (all power less the macros')
def check_signoff(path, hold_min_ps, cell_power_max_mw):
    path = pathlib.Path(path)
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        report("base sign-off figures", False, f"{path} not read: {error}")
        return
    names = ("hold_slack_func_FF_ns", "hold_slack_shift_FF_ns", "power_mw", "macro_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        report("base sign-off figures", False, f"no {', '.join(missing)} in {path}")
        return
    hold = 1000.0 * min(figures["hold_slack_func_FF_ns"], figures["hold_slack_shift_FF_ns"])
    report("base FF hold", round(hold, 1) >= hold_min_ps, f"{hold:.1f} ps in sign-off, at least {hold_min_ps} ps")
    power = figures["power_mw"] - figures["macro_power_mw"]
    report("base standard-cell power", round(power, 1) <= cell_power_max_mw,
           f"{power:.2f} mW at TT on the workload, at most {cell_power_max_mw} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="table of the base")
    parser.add_argument("--revision", action="append", default=[], metavar="NAME=TABLE",
                        help="table of another revision, shown beside the base")
    parser.add_argument("--total-max", type=int, required=True)
    parser.add_argument("--scan-max", type=int, required=True)
    parser.add_argument("--sram-max", type=int, required=True)
    parser.add_argument("--functional-max", type=int, required=True, help="other functional ends")
    parser.add_argument("--signoff-report", help="report.json of the base's sign-off run")
    parser.add_argument("--hold-min", type=float, help="worst FF hold in sign-off, ps")
    parser.add_argument("--cell-power-max", type=float, help="standard-cell power at TT, mW")
    arguments = parser.parse_args()
    if arguments.signoff_report and (arguments.hold_min is None or arguments.cell_power_max is None):
        parser.error("--signoff-report needs --hold-min and --cell-power-max")

    revisions = [("base", arguments.base)]
    for given in arguments.revision:
        name, _, path = given.partition("=")
        if not name or not path:
            parser.error(f"--revision {given}: give NAME=TABLE")
        revisions.append((name, path))
    tables = {name: read_table(name, path) for name, path in revisions}

    # Table of the revisions
    width = max(8, *(len(name) + 2 for name, _ in revisions))
    print(f"{'kind of end':<16}" + "".join(f"{name:>{width}}" for name, _ in revisions))
    for kind in (*KINDS, "total"):
        cells = []
        for name, _ in revisions:
            counts = tables[name]
            if counts is None or (kind != "total" and kind not in counts):
                cells.append("-")
            else:
                cells.append(str(sum(counts.values()) if kind == "total" else counts[kind]))
        print(f"{kind:<16}" + "".join(f"{cell:>{width}}" for cell in cells))

    # Targets of the base
    base = tables["base"]
    if base is not None:
        total = sum(base.values())
        report("base total", total <= arguments.total_max, f"{total} hold buffers, at most {arguments.total_max}")
        for kind, limit in (("scan_link", arguments.scan_max), ("sram_pin", arguments.sram_max),
                            ("functional", arguments.functional_max)):
            if kind in base:
                report(f"base {kind}", base[kind] <= limit, f"{base[kind]} hold buffers, at most {limit}")

    if arguments.signoff_report:
        check_signoff(arguments.signoff_report, arguments.hold_min, arguments.cell_power_max)

    # Every buffer of every revision pads a timed end
    for name, _ in revisions:
        counts = tables[name]
        if counts is not None and "unconstrained" in counts:
            report(f"{name} unconstrained", counts["unconstrained"] == 0,
                   f"{counts['unconstrained']} hold buffers pad no timed end")

    failed = results.count(False)
    verdict = "PASS" if results and not failed else "FAIL"
    print(f"HOLD BUFFERS {verdict}: {len(results) - failed} passed, {failed} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
