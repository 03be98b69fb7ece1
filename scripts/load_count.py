#!/usr/bin/env python3
"""Load counts of the register groups to be gated, and the saving that their gates would give."""

import argparse
import collections
import math
import re
import subprocess
import sys

import power_breakdown

# Registers of each group: (unit, register, bits per element, element or None for all bits)
GROUPS = {"framer.skid": [("u_framer", register, None, None)
                          for register in ("skid_kind", "skid_group", "skid_timestamp", "skid_data")]}
for bank in range(2):
    for entry in range(4):
        GROUPS[f"framer.queue{bank}.entry{entry}"] = [
            ("u_framer", f"g_queue[{bank}].entry_group_high", 3, entry),
            ("u_framer", f"g_queue[{bank}].entry_slot", 6, entry),
            ("u_framer", f"g_queue[{bank}].entry_data", 128, entry)]
for group in range(16):
    GROUPS[f"framer.group{group}"] = [("u_framer", "group_write_count", 6, group), ("u_framer", "fill", 7, group),
                                      ("u_framer", "group_newest_time", 16, group), ("u_framer", "group_seen", 1, group)]
for group in range(16):
    GROUPS[f"config.group{group}"] = [("u_config", "ratio_seed", 40, group), ("u_config", "loop_bandwidth", 8, group)]
GROUPS["config.control"] = [("u_config", register, None, None)
                            for register in ("group_enable", "reserved_count", "address_error_count",
                                             "dropped_load_count", "status_response_group",
                                             "status_response_address", "response_value")]
for entry in range(4):
    GROUPS[f"packer.entry{entry}"] = [("u_packer", "entry_group", 4, entry), ("u_packer", "entry_time", 16, entry),
                                      ("u_packer", "entry_data", 128, entry)]
GROUPS["packer.status"] = [("u_packer", register, None, None)
                           for register in ("status_group_held", "status_address_held", "status_data_held")]
for bank in range(2):
    GROUPS[f"history_write.bank{bank}"] = [("u_history_write", "bank_write_half", 1, bank),
                                           ("u_history_write", "bank_write_samples", 128, bank)]
GROUPS["history_write.result_meta"] = [("u_history_write", register, None, None)
                                       for register in ("result_meta_group", "result_meta_slice",
                                                        "result_meta_locked", "result_meta_time")]
GROUPS["sequencer.instant"] = [("u_sequencer", register, None, None)
                               for register in ("pending_time", "pending_skips", "running_time", "running_skips",
                                                "enable_latched", "overrun_count", "instant_count")]
GROUPS["sequencer.operands"] = [("u_sequencer", register, None, None)
                                for register in ("group_first_index", "group_distance_base", "group_fill",
                                                 "group_segment", "group_x", "group_locked")]

FLOP_NAME = re.compile(r"^(?P<unit>u_\w+)\.(?P<register>.+?)(\[(?P<bit>\d+)\])?\$")


class CountError(Exception):
    pass


# Simulations
def run(command, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            raise CountError(f"{' '.join(command)} timed out (see {log})")
    with open(log) as output:
        text = output.read()
    return result.returncode, text


def bench_window(binary, test, period, folder):
    log = f"{folder}/{test}.log"
    status, text = run([binary, f"+test={test}", f"+period_ns={period}"], log)
    verdicts = re.findall(r"^BENCH (\w+)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS":
        raise CountError(f"the bench run {test} did not pass (see {log})")
    figures = dict(re.findall(r"^FIGURE (workload_start_ns|workload_end_ns) (\S+)$", text, re.M))
    if len(figures) != 2:
        raise CountError(f"the bench run {test} printed no workload window (see {log})")
    return float(figures["workload_start_ns"]), float(figures["workload_end_ns"])


def count_loads(binary, test, period, window, folder):
    log = f"{folder}/{test}_count.log"
    status, text = run([binary, f"+test={test}", f"+period_ns={period}", f"+load_count_from_ns={window[0]:g}",
                        f"+load_count_to_ns={window[1]:g}"], log)
    errors = re.findall(r"^LOAD_COUNT_ERROR .*$", text, re.M)
    verdicts = re.findall(r"^BENCH (\w+)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS":
        errors.append(f"the bench run {test} with the window did not pass")
    if status != 0 or errors:
        raise CountError("\n".join(errors) + f"\nthe counting run exited with {status} (see {log})")
    counts = {}
    for name, flops, enabled, cycles in re.findall(r"^LOAD_COUNT (\S+) (\d+) (\d+) (\d+)$", text, re.M):
        counts[name] = {"flops": int(flops), "enabled": int(enabled), "cycles": int(cycles)}
    gates = {name: int(enabled) / int(cycles)
             for name, enabled, cycles in re.findall(r"^LOAD_COUNT_GATE (\S+) (\d+) (\d+)$", text, re.M)}
    if set(counts) != set(GROUPS):
        raise CountError(f"the monitor reported {sorted(set(counts) ^ set(GROUPS))[:5]} unlike the groups here "
                         f"(see {log})")
    if any(count["cycles"] == 0 for count in counts.values()):
        raise CountError(f"empty window (see {log})")
    return counts, gates


# Flops of each group in the layout, by instance name
def group_flops(parts):
    index = collections.defaultdict(list)
    for name, part in parts.items():
        if part != "Flops":
            continue
        found = FLOP_NAME.match(name)
        if found:
            bit = int(found["bit"]) if found["bit"] is not None else 0
            index[(found["unit"], found["register"])].append((bit, name))
    members = {}
    for group, registers in GROUPS.items():
        names = []
        for unit, register, width, element in registers:
            flops = index.get((unit, register))
            if not flops:
                raise CountError(f"no flop of {unit}.{register} in the layout")
            if element is None:
                names += [name for _, name in flops]
            else:
                names += [name for bit, name in flops if element * width <= bit < (element + 1) * width]
        members[group] = set(names)
    return members


# Clock buffers whose sinks all lie in one group, and the leaf buffers of the group's flops
def clock_buffers(clock, flops):
    below = {}
    by_parent = collections.defaultdict(set)
    for sink, parent in clock["sinks"].items():
        by_parent[parent].add(sink)

    def gather(node):
        sinks = set(by_parent.get(node, ()))
        for child in clock["children"].get(node, []):
            sinks |= gather(child)
        below[node] = sinks
        return sinks

    sys.setrecursionlimit(10000)
    gather(None)
    stopped = {instance for instance in clock["buffers"] if below.get(instance) and below[instance] <= flops}
    leaves = {clock["sinks"][flop] for flop in flops}
    return stopped, leaves


def estimate(arguments):
    instances, netlist, clock, parts, units = power_breakdown.load(arguments)
    window = bench_window(arguments.binary, arguments.test, arguments.period, arguments.folder)
    counts, gates = count_loads(arguments.binary, arguments.test, arguments.period, window, arguments.folder)
    members = group_flops(parts)

    for group, names in members.items():
        if len(names) != counts[group]["flops"]:
            raise CountError(f"{group}: {len(names)} flops in the layout, {counts[group]['flops']} in the RTL")

    # Existing gates and leaf buffers, for the cost of a new gate
    existing = [row["total"] for name, row in instances.items() if parts.get(name) == "Clock gates"]
    gate_power = sum(existing) / len(existing)
    leaf_buffers = {parent for parent in clock["sinks"].values() if parent in clock["buffers"]}
    leaf_power = sum(instances[name]["internal"] + instances[name]["switching"] for name in leaf_buffers) / len(leaf_buffers)
    flop_sinks = [sink for sink in clock["sinks"] if parts[sink] == "Flops"]
    leaf_fanout = len(flop_sinks) / len(leaf_buffers)

    print(f"WINDOW {window[0]:g} {window[1]:g} ns, {next(iter(counts.values()))['cycles']} cycles")
    print(f"GATE existing clock gates {len(existing)}, mean power {gate_power * 1e6:.3f} uW; "
          + ", ".join(f"{name} open {share:.3f}" for name, share in sorted(gates.items())))
    print(f"LEAF leaf buffers {len(leaf_buffers)}, mean power {leaf_power * 1e6:.3f} uW, "
          f"{leaf_fanout:.1f} flops per leaf buffer")
    print("")
    header = (f"{'group':28s} {'flops':>5s} {'loads':>6s} {'cycles':>6s} {'closed':>7s} {'flop uW':>8s} "
              f"{'stopped':>7s} {'buf uW':>7s} {'leaves':>6s} {'saving uW':>9s}")
    print(header)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for group, count in counts.items():
        names = members[group]
        closed = 1.0 - count["enabled"] / count["cycles"]
        flop_internal = sum(instances[name]["internal"] for name in names)
        stopped, leaves = clock_buffers(clock, names)
        buffer_power = sum(instances[name]["internal"] + instances[name]["switching"] for name in stopped)
        behind = max(math.ceil(len(names) / leaf_fanout), len(stopped & leaf_buffers))
        added = behind - len(stopped & leaf_buffers)
        saving = ((flop_internal + buffer_power) * closed - gate_power - added * leaf_power * (1.0 - closed))
        print(f"{group:28s} {len(names):5d} {count['enabled']:6d} {count['cycles']:6d} {closed:7.4f} "
              f"{flop_internal * 1e6:8.2f} {len(stopped):7d} {buffer_power * 1e6:7.2f} {len(leaves):6d} "
              f"{saving * 1e6:9.2f}")
        unit = group.split(".")[0]
        figures = by_unit[unit]
        figures["groups"] += 1
        figures["flops"] += len(names)
        figures["flop_internal"] += flop_internal
        figures["stopped"] += len(stopped)
        figures["buffer_power"] += buffer_power
        figures["saving"] += saving

    print("")
    print(f"{'unit':16s} {'gates':>5s} {'flops':>6s} {'flop mW':>8s} {'stopped':>7s} {'buf mW':>7s} {'saving mW':>9s}")
    total = 0.0
    for unit, figures in by_unit.items():
        total += figures["saving"]
        print(f"{unit:16s} {int(figures['groups']):5d} {int(figures['flops']):6d} {figures['flop_internal'] * 1e3:8.3f} "
              f"{int(figures['stopped']):7d} {figures['buffer_power'] * 1e3:7.3f} {figures['saving'] * 1e3:9.3f}")
    standard = sum(instances[name]["total"] for name, part in parts.items()
                   if part not in ("SRAMs", "Fill and tap cells"))
    print(f"{'all':16s} {sum(int(f['groups']) for f in by_unit.values()):5d} "
          f"{sum(int(f['flops']) for f in by_unit.values()):6d} {'':8s} {'':7s} {'':7s} {total * 1e3:9.3f}")
    print("")
    after = standard - total
    print(f"ESTIMATE standard cells {standard * 1e3:.3f} mW now, {after * 1e3:.3f} mW after gating "
          f"({total / standard * 100:.1f}% less); aim {arguments.aim:.1f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    power_breakdown.add_arguments(parser)
    parser.add_argument("--binary", required=True, help="testbench built with scripts/load_count.sv bound in")
    parser.add_argument("--folder", required=True, help="folder for the simulation logs")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period", default="0.98")
    parser.add_argument("--aim", type=float, default=28.3, help="aim for the standard cells, in mW")
    arguments = parser.parse_args()
    try:
        estimate(arguments)
    except (CountError, power_breakdown.InputError, OSError) as error:
        print(f"FAIL load count: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
