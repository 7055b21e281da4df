#!/usr/bin/env python3
"""Idle and search-only power against full load, from the windows of the sustained run."""

import argparse
import os
import re
import sys

WINDOWS = ("full", "search", "idle")

# pins with activity from the simulation, as the layout's power check asks
MIN_ANNOTATED_PCT = 95.0

# the simulator stops a window at the last event before its end
MAX_SHORTFALL_PCT = 0.1


class RatioError(Exception):
    pass


def enable_times(path):
    times = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "enable_high":
                times[fields[1]] = int(fields[2])
    return times


def key_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2:
                values[fields[0]] = fields[1].strip()
    return values


def memory_power(path):
    """Memory power of each window from the macros' accesses, all levels and types."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "memory_mw" and fields[2:4] == ["all", "all"]:
                figures[fields[1]] = float(fields[4])
    return figures


def number(values, key, path):
    try:
        return float(values[key].split()[0])
    except (KeyError, ValueError, IndexError):
        raise RatioError(f"{path}: no number for {key}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the whole gate-level run")
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--memory-power", required=True, help="memory power of each window from the macros' accesses")
    parser.add_argument("--idle-limit-pct", type=float, required=True)
    parser.add_argument("--search-limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", handle.read(), re.M))
        accessed = memory_power(args.memory_power)
        rows = {}
        for window in WINDOWS:
            start = int(figures[f"{window}_start_ns"])
            end = int(figures[f"{window}_end_ns"])
            if end <= start:
                raise RatioError(f"{window} window ends before it starts")
            power_path = os.path.join(args.power_dir, f"{window}_power.txt")
            power = key_values(power_path)
            stats_path = os.path.join(args.power_dir, f"{window}_activity.txt")
            stats = key_values(stats_path)
            annotation_path = power_path + ".annotation"
            annotation = key_values(annotation_path)

            duration = stats["duration"].split()
            if duration[1:] != ["1", "ps"]:
                raise RatioError(f"{stats_path}: duration not in 1 ps units")
            simulated_ns = int(duration[0]) / 1000.0
            shortfall = 100.0 * (end - start - simulated_ns) / (end - start)
            if not 0.0 <= shortfall <= MAX_SHORTFALL_PCT:
                raise RatioError(f"{window}: activity covers {simulated_ns:.1f} ns of a {end - start} ns window")

            annotated = number(annotation, "saif", annotation_path)
            unannotated = number(annotation, "unannotated", annotation_path)
            annotated_pct = 100.0 * annotated / (annotated + unannotated)
            if annotated_pct < MIN_ANNOTATED_PCT:
                raise RatioError(f"{window}: only {annotated_pct:.1f}% of pins have simulated activity")

            rows[window] = {
                "start": start,
                "end": end,
                "cells": number(power, "cells_mw", power_path),
                "macros": number(power, "macros_mw", power_path),
                "total": number(power, "total_mw", power_path),
                "annotated": annotated_pct,
                "unknown": number(stats, "unknown_share_pct", stats_path),
                "parasitics": power.get("parasitics", "none"),
                "enables": enable_times(stats_path),
            }
            if window not in accessed:
                raise RatioError(f"{args.memory_power}: no memory power of the {window} window")
            rows[window]["accessed"] = accessed[window]
            rows[window]["total_accessed"] = rows[window]["total"] - rows[window]["macros"] + accessed[window]
    except (RatioError, OSError, KeyError, ValueError) as error:
        print(f"ratios: {error}", file=sys.stderr)
        return 2

    full = rows["full"]
    if full["cells"] <= 0.0 or full["total"] <= 0.0 or full["total_accessed"] <= 0.0:
        print("ratios: full-load power is not positive", file=sys.stderr)
        return 2
    idle_ratio = 100.0 * rows["idle"]["cells"] / full["cells"]
    search_ratio = 100.0 * rows["search"]["total"] / full["total"]

    # The timer weighs a memory's access energy by the chance that its enables are high, as if they were
    # independent of its gated clock, which undercounts accesses most where they are rare. The search-only
    # total is judged with the memory power counted from the accesses, which replaces the former bound by
    # each memory type's enabled time. The enabled time is still given, as a cross-check of the counts.
    enable_ratios = {}
    for master, high in sorted(full["enables"].items()):
        if high <= 0:
            continue
        enable_ratios[master] = 100.0 * rows["search"]["enables"].get(master, 0) / high
    if not enable_ratios:
        print("ratios: no memory enable was high in the full-load window", file=sys.stderr)
        return 2
    cell_ratio = 100.0 * rows["search"]["cells"] / full["cells"]
    search_accessed_ratio = 100.0 * rows["search"]["total_accessed"] / full["total_accessed"]
    memory_ratio = 100.0 * rows["search"]["accessed"] / full["accessed"] if full["accessed"] > 0.0 else 0.0

    idle_verdict = "PASS" if idle_ratio <= args.idle_limit_pct else "FAIL"
    search_verdict = "PASS" if search_accessed_ratio <= args.search_limit_pct else "FAIL"

    lines = [f"activity: gate-level run of the testbench, log {args.log}",
             "corner: typ_1p20V_25C, functional constraints, propagated clocks",
             f"parasitics: {full['parasitics']}"
             + (" (wires not counted)" if full["parasitics"] == "none" else ""),
             "",
             f"{'window':8} {'start_ns':>10} {'end_ns':>10} {'cells_mw':>10} {'macros_mw':>10} {'total_mw':>10}"
             f" {'pins_pct':>9} {'x_pct':>7}"]
    for window in WINDOWS:
        row = rows[window]
        lines.append(f"{window:8} {row['start']:>10} {row['end']:>10} {row['cells']:>10.3f} {row['macros']:>10.3f}"
                     f" {row['total']:>10.3f} {row['annotated']:>9.1f} {row['unknown']:>7.2f}")
    lines += ["",
              f"memories from their accesses: {args.memory_power}",
              f"{'window':8} {'cells_mw':>10} {'timer_macros_mw':>16} {'accessed_mw':>12} {'total_accessed_mw':>18}"]
    for window in WINDOWS:
        row = rows[window]
        lines.append(f"{window:8} {row['cells']:>10.3f} {row['macros']:>16.3f} {row['accessed']:>12.3f}"
                     f" {row['total_accessed']:>18.3f}")
    lines += ["",
              f"idle_cells_over_full_cells_pct {idle_ratio:.2f} (limit {args.idle_limit_pct:g})",
              f"search_total_over_full_total_pct {search_ratio:.2f} (memories as the timer counts them, not judged)",
              f"search_total_accessed_over_full_total_accessed_pct {search_accessed_ratio:.2f}"
              f" (limit {args.search_limit_pct:g})",
              f"search_cells_over_full_cells_pct {cell_ratio:.2f}",
              f"search_accessed_memory_over_full_pct {memory_ratio:.2f}"]
    lines += [f"search_enabled_time_over_full_pct {master} {ratio:.2f}" for master, ratio in enable_ratios.items()]
    lines += [f"{idle_verdict} idle standard-cell power",
              f"{search_verdict} search-only total power"]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if idle_verdict == search_verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
