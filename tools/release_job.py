#!/usr/bin/env python3
"""Job file of eqcheck: one release's netlist against another release's netlist or RTL, scan held off."""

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
    parser.add_argument("--constants", default="scan_en=0", metavar="INPUT=VALUE,..",
                        help="inputs held at 0 or 1, none when empty")
    parser.add_argument("--reference", metavar="BOXES",
                        help="the golden is gatesyn's reference of an RTL, with this file of its boxes")
    parser.add_argument("--hints", help="stages of the candidate's synthesis")
    parser.add_argument("--name", default="", help="suffix of the report and log, for several jobs in one folder")
    arguments = parser.parse_args()

    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constants.split(",") if item))
    suffix = f"_{arguments.name}" if arguments.name else ""

    # An RTL's reference holds word-level registers, which pair with no flip-flop by
    # name, so that proof takes registers free (mode: replace), as the RTL check does.
    if arguments.reference:
        lines = [
            "input_paths:",
            f"  - ['{arguments.golden}', '{arguments.reference}']",
            f"  - ['{arguments.candidate}', '{arguments.reference}']",
            "verilog_design1_top: 'asrc_slice'",
            "verilog_design2_top: 'asrc_slice'",
            f"liberty_files: {quoted(arguments.lib)}",
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
        ]
    else:
        lines = [
            f"input_paths: ['{arguments.golden}', '{arguments.candidate}']",
            "verilog_design1_top: 'asrc_slice'",
            "verilog_design2_top: 'asrc_slice'",
            f"liberty_files: {quoted(arguments.lib)}",
            "registers: paired",
            f"clock_gates: {arguments.clock_gates}",
        ]
    lines.append("clock: ['clk']")
    if held:
        lines.append(f"constants: {{{held}}}")
    if arguments.hints:
        lines.append(f"hints: ['{arguments.hints}']")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"report_json: report{suffix}.json",
        f"log_file: eqcheck{suffix}.log",
    ]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
