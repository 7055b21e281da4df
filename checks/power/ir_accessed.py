#!/usr/bin/env python3
"""Static IR drop of each level restated with the memory power counted from the macros' accesses."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat"))

from ir_sum import drops  # noqa: E402


def fail(message):
    print(f"FAIL ir accessed: {message}")
    sys.exit(1)


def power_figures(path):
    try:
        with open(path) as stream:
            figures = json.load(stream).get("checks", {}).get("power", {}).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no power figure {name}")
        values[name] = value
    return values


def accessed_memory(path, window):
    levels = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 5 and fields[0] == "memory_mw" and fields[1] == window and fields[3] == "all":
                    levels[fields[2]] = float(fields[4])
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if "top" not in levels or len(levels) < 3:
        fail(f"{path} gives no memory power of the top and the partitions in the {window} window")
    levels.pop("all", None)
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--memory-power", required=True, help="memory power from the accesses")
    parser.add_argument("--window", default="full")
    parser.add_argument("--scale", type=float, required=True, help="power of the limit over the workload's")
    parser.add_argument("--partition-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--top-limit", type=float, required=True, help="percent of the supply")
    args = parser.parse_args()

    partition_power = power_figures(args.partition)
    top_power = power_figures(args.top)
    memory = accessed_memory(args.memory_power, args.window)
    partitions = sorted(level for level in memory if level != "top")

    # A static drop is linear in the current, so each level's drop scales with its total power. The
    # memories' currents grow more than the rest, so the scaled drop is an estimate. The top's analysis
    # holds each partition as a macro of the partition's own figure.
    top_own_memory = top_power["macro_power_mw"] - len(partitions) * partition_power["power_mw"]
    if top_own_memory < 0.0:
        fail(f"the top's memory power ({top_power['macro_power_mw']:.3f} mW) is less than "
             f"{len(partitions)} partitions of {partition_power['power_mw']:.3f} mW")
    partition_cells = partition_power["power_mw"] - partition_power["macro_power_mw"]
    partition_accessed = {level: partition_cells + memory[level] for level in partitions}
    worst_partition = max(partition_accessed, key=partition_accessed.get)
    top_cells = top_power["power_mw"] - top_power["macro_power_mw"]
    top_accessed = top_cells + sum(partition_accessed.values()) + memory["top"]
    factors = {
        "corr_partition": partition_accessed[worst_partition] / partition_power["power_mw"],
        "morwell_det": top_accessed / top_power["power_mw"],
    }

    print(f"ir accessed: static drop restated with the memory power from accesses ({args.window} window), "
          f"at {args.scale:g} times full load (estimate)")
    print(f"  corr_partition: {partition_power['power_mw']:.3f} mW in the command, memories "
          f"{partition_power['macro_power_mw']:.3f} mW; with accessed memories {partition_accessed[worst_partition]:.3f} mW "
          f"({worst_partition}, the largest), factor {factors['corr_partition']:.4f}")
    print(f"  morwell_det: {top_power['power_mw']:.3f} mW in the command, own memories {top_own_memory:.3f} mW; "
          f"with accessed memories {top_accessed:.3f} mW (own memories {memory['top']:.3f} mW), "
          f"factor {factors['morwell_det']:.4f}")

    levels = {"corr_partition": (drops(args.partition), args.partition_limit),
              "morwell_det": (drops(args.top), args.top_limit)}
    if levels["corr_partition"][0].keys() != levels["morwell_det"][0].keys():
        fail("the levels have different supply nets")
    print(f"  {'level':<16}{'rail':<6}{'command %':>11}{'accessed %':>12}{'scaled %':>10}{'limit %':>9}")
    over = []
    totals = {}
    for level, (nets, limit) in levels.items():
        for net, drop in sorted(nets.items()):
            scaled = drop * factors[level] * args.scale
            totals[net] = totals.get(net, 0.0) + scaled
            print(f"  {level:<16}{net:<6}{drop:>11.4f}{drop * factors[level]:>12.4f}{scaled:>10.4f}{limit:>9g}")
            if scaled > limit:
                over.append(f"{level} {net}")
    limit = args.partition_limit + args.top_limit
    for net, total in sorted(totals.items()):
        print(f"  {'sum':<16}{net:<6}{'':>11}{'':>12}{total:>10.4f}{limit:>9g}")
        if total > limit:
            over.append(f"sum {net}")
    if over:
        print(f"FAIL ir accessed: over the limit on {', '.join(over)}")
        sys.exit(1)
    print("PASS ir accessed (estimate)")


if __name__ == "__main__":
    main()
