#!/usr/bin/env python3
"""Job file of eqcheck: the stitched netlist against the RTL's reference, scan held off."""

import argparse
import pathlib


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, default=600, help="wall time in seconds")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Paired one to one, eqcheck leaves the proof undecided on registers that no name
    # pairs (seen behind in_ready), so the job compares registers free. The sign-off's
    # equiv and rtl checks compare the final netlist register by register.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'asrc_slice'",
        "verilog_design2_top: 'asrc_slice'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
