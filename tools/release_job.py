#!/usr/bin/env python3
"""Job file of eqcheck: one release's final netlist against another's, registers paired, scan held off."""

import argparse
import pathlib


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall time in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clock-gates", choices=["as_enables", "as_cells"], default="as_enables")
    arguments = parser.parse_args()

    lines = [
        f"input_paths: ['{arguments.golden}', '{arguments.candidate}']",
        "verilog_design1_top: 'asrc_slice'",
        "verilog_design2_top: 'asrc_slice'",
        f"liberty_files: {quoted(arguments.lib)}",
        "registers: paired",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        f"clock_gates: {arguments.clock_gates}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
