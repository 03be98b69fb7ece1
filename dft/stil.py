"""STIL (IEEE 1450) writer for the block's chains, protocol and patterns."""

import os

PERIOD_NS = 10
SHIFT_STROBE_NS = 5


def load_string(chain, stored):
    """Pin values at scan_in, first applied first, for the stored bits of the chain's cells
    (indexed scan_in to scan_out)."""
    length = len(chain.cells)
    return "".join(str(int(stored[length - 1 - t]) ^ chain.cell_parity[length - 1 - t]) for t in range(length))


def unload_string(chain, captured):
    """Expected scan_out values, first strobed first, for the cells' captured bits (0, 1 or 2)."""
    length = len(chain.cells)
    letters = []
    for t in range(length):
        cell = length - 1 - t
        value = int(captured[cell])
        if value == 2:
            letters.append("X")
        else:
            letters.append("H" if value ^ chain.cell_parity[cell] ^ chain.inversion else "L")
    return "".join(letters)


class Writer:
    def __init__(self, design, source_name):
        self.design = design
        self.source_name = source_name
        self.inputs = [bit for bit in design.inputs if bit != "clk"]
        self.outputs = list(design.outputs)
        self.scan_in = [chain.port_in for chain in design.chains]
        self.scan_out = [chain.port_out for chain in design.chains]
        self.longest = max(len(chain.cells) for chain in design.chains)

    def control_vector(self, scan_en):
        values = []
        for bit in self.inputs:
            if bit == "scan_mode" or bit == "rst_n":
                values.append("1")
            elif bit == "scan_en":
                values.append("1" if scan_en else "0")
            else:
                values.append("0")
        return "".join(values)

    def write(self, path, chain_test_load, captures, unloads, annotations):
        """chain_test_load: per chain, its scan_in string of the chain test.
        captures: per capture pattern (pi string, po string, per chain load string).
        unloads: per pattern from 0, per chain the scan_out string of its unload."""
        d = self.design
        temporary = path + ".tmp"
        with open(temporary, "w") as out:
            out.write("STIL 1.0;\n\n")
            out.write("Header {\n")
            out.write('  Title "asrc_slice stuck-at patterns";\n')
            out.write(f'  Source "{self.source_name}";\n')
            out.write("  Ann {*\n")
            for line in annotations:
                out.write(f"    {line}\n")
            out.write("  *}\n}\n\n")

            out.write("Signals {\n")
            for bit in d.inputs:
                extra = " { ScanIn; }" if bit in self.scan_in else ""
                out.write(f'  "{bit}" In;{extra}\n' if not extra else f'  "{bit}" In{extra}\n')
            for bit in d.outputs:
                extra = " { ScanOut; }" if bit in self.scan_out else ""
                out.write(f'  "{bit}" Out;{extra}\n' if not extra else f'  "{bit}" Out{extra}\n')
            out.write("}\n\n")

            def group(names):
                return " + ".join(f'"{name}"' for name in names)

            out.write("SignalGroups {\n")
            out.write(f"  \"_pi\" = '{group(self.inputs)}';\n")
            out.write(f"  \"_po\" = '{group(self.outputs)}';\n")
            out.write(f"  \"_si\" = '{group(self.scan_in)}';\n")
            out.write(f"  \"_so\" = '{group(self.scan_out)}';\n")
            out.write("}\n\n")

            out.write("ScanStructures {\n")
            names = d.netlist.instances
            for chain in d.chains:
                out.write(f'  ScanChain "chain{chain.index}" {{\n')
                out.write(f"    ScanLength {len(chain.cells)};\n")
                out.write(f'    ScanIn "{chain.port_in}";\n')
                out.write(f'    ScanOut "{chain.port_out}";\n')
                out.write(f"    ScanInversion {int(chain.inversion)};\n")
                out.write('    ScanMasterClock "clk";\n')
                cells = []
                for cell, inverted in zip(chain.cells, chain.marks()):
                    cells.append(("! " if inverted else "") + f'"{names[cell].name}"')
                out.write("    ScanCells " + " ".join(cells) + ";\n")
                out.write("  }\n")
            out.write("}\n\n")

            out.write("Timing {\n")
            out.write('  WaveformTable "_WFT_" {\n')
            out.write(f"    Period '{PERIOD_NS}ns';\n")
            out.write("    Waveforms {\n")
            out.write("      \"_pi\" { 01 { '0ns' D/U; } }\n")
            out.write(f"      \"_po\" {{ LHX {{ '0ns' X; '{SHIFT_STROBE_NS}ns' L/H/X; '{SHIFT_STROBE_NS + 1}ns' X; }} }}\n")
            out.write("      \"clk\" { 0 { '0ns' D; } }\n")
            out.write("      \"clk\" { P { '0ns' D; '7ns' U; '9ns' D; } }\n")
            out.write("    }\n  }\n}\n\n")

            out.write('PatternBurst "_burst_" { PatList { "_pattern_"; } }\n\n')
            out.write('PatternExec { PatternBurst "_burst_"; }\n\n')

            all_x = "X" * len(self.outputs)
            out.write("Procedures {\n")
            out.write('  "load_unload" {\n    W "_WFT_";\n')
            out.write(f'    C {{ "_pi" = {self.control_vector(True)}; "_po" = {all_x}; "clk" = 0; }}\n')
            out.write('    Shift { V { "_si" = ' + "#" * len(self.scan_in) + '; "_so" = ' + "#" * len(self.scan_out)
                      + '; "clk" = P; } }\n  }\n')
            out.write('  "capture" {\n    W "_WFT_";\n')
            out.write('    V { "_pi" = ' + "#" * len(self.inputs) + '; "_po" = ' + "#" * len(self.outputs)
                      + '; "clk" = P; }\n  }\n')
            out.write("}\n\n")

            out.write('Pattern "_pattern_" {\n  W "_WFT_";\n')
            out.write(f'  V {{ "_pi" = {self.control_vector(False)}; "_po" = {all_x}; "clk" = 0; }}\n')
            out.write('  "pattern 0": Call "load_unload" {\n')
            for chain, data in zip(d.chains, chain_test_load):
                out.write(f'    "{chain.port_in}" = {data};\n')
            out.write("  }\n")
            for number, (pi, po, loads) in enumerate(captures, start=1):
                out.write(f'  "pattern {number}": Call "load_unload" {{\n')
                for chain, data in zip(d.chains, unloads[number - 1]):
                    out.write(f'    "{chain.port_out}" = {data};\n')
                for chain, data in zip(d.chains, loads):
                    out.write(f'    "{chain.port_in}" = {data};\n')
                out.write("  }\n")
                out.write(f'  Call "capture" {{ "_pi" = {pi}; "_po" = {po}; }}\n')
            out.write('  "end": Call "load_unload" {\n')
            for chain, data in zip(d.chains, unloads[len(captures)]):
                out.write(f'    "{chain.port_out}" = {data};\n')
            out.write("  }\n}\n")
        os.replace(temporary, path)
