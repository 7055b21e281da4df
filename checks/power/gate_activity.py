#!/usr/bin/env python3
"""Clock edges that the top's clock gates pass in each window of the sustained run, against expectations.

A gate is found as the one clock-gating cell at or below its instance, and its gated clock is the net on
that cell's output pin, whatever synthesis named it. Its open share is the rising edges that it passes
over the edges of its root clock in the window at that clock's period.
"""

import argparse
import json
import math
import re
import sys

from gating import Level
from netlist import NetlistError, read_liberty, read_verilog
from saif_pins import read_saif

WINDOWS = ("full", "search", "idle")
MEASURES = ("edges", "share", "input_edges", "input_share")
OPERATORS = ("<=", ">=")

# the simulator stops a window at the last event before its end
MAX_SHORTFALL_PCT = 0.1

TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


class ActivityError(Exception):
    pass


class Rule:
    def __init__(self, window, gate, measure, operator, value, line):
        self.window = window
        self.gate = gate
        self.measure = measure
        self.operator = operator
        self.value = value
        self.line = line

    def holds(self, figure):
        return figure <= self.value if self.operator == "<=" else figure >= self.value

    def text(self):
        unit = "%" if self.measure.endswith("share") else ""
        return f"{self.measure} {self.operator} {self.value:g}{unit}"


def read_expectations(path):
    """Gates with the gate or clock port above each, and the rules of each window."""
    gates = {}
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if fields[0] == "gate":
                if len(fields) != 4 or fields[2] != "below":
                    raise ActivityError(f"{where}: expected 'gate NAME below GATE_OR_CLOCK'")
                if fields[1] in gates:
                    raise ActivityError(f"{where}: gate {fields[1]} listed twice")
                gates[fields[1]] = fields[3]
            elif fields[0] in WINDOWS:
                if len(fields) != 5 or fields[2] not in MEASURES or fields[3] not in OPERATORS:
                    raise ActivityError(f"{where}: expected 'WINDOW GATE MEASURE <=|>= VALUE', "
                                        f"MEASURE one of {', '.join(MEASURES)}")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise ActivityError(f"{where}: {fields[4]!r} is not a number")
                rules.append(Rule(fields[0], fields[1], fields[2], fields[3], value, number))
            else:
                raise ActivityError(f"{where}: cannot read {line.strip()!r}")
    if not gates:
        raise ActivityError(f"{path}: no gates")
    for rule in rules:
        if rule.gate not in gates:
            raise ActivityError(f"{path}:{rule.line}: {rule.gate} is not a listed gate")
    return gates, rules


def clock_gate_pins(paths, masters):
    """The clock and output pin of each clock-gating cell, from the Liberty flags of its pins."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            if match.group(1) not in masters:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            parts = re.split(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)", text[match.end():end])
            clock = [name for name, body in zip(parts[1::2], parts[2::2])
                     if re.search(r"\bclock_gate_clock_pin\s*:\s*true\b", body)]
            output = [name for name, body in zip(parts[1::2], parts[2::2])
                      if re.search(r"\bclock_gate_out_pin\s*:\s*true\b", body)]
            if len(clock) != 1 or len(output) != 1:
                raise ActivityError(f"{path}: {match.group(1)} has {len(clock)} clock and {len(output)} "
                                    "output pins of a clock gate")
            pins[match.group(1)] = (clock[0], output[0])
    missing = set(masters) - set(pins)
    if missing:
        raise ActivityError(f"no clock gate pins in the Liberty for {', '.join(sorted(missing))}")
    return pins


class GateNets:
    """The gated clock and the input clock of each listed gate, and the gate or port above it."""

    def __init__(self, module, cells, liberty, gates):
        self.module = module
        self.liberty = liberty
        self.level = Level(module, cells, {})
        self.instances = {instance.name: instance for instance in module.instances}
        cell_of = {}
        for gate in gates:
            found = [instance for instance in module.instances
                     if (instance.name == gate or instance.name.startswith(gate + "."))
                     and instance.master in cells and cells[instance.master].is_clock_gate]
            if len(found) != 1:
                raise ActivityError(f"gate {gate}: {len(found)} clock-gating cells at or below the instance "
                                    "in the netlist, where exactly one is expected")
            cell_of[gate] = found[0]
        self.pins = clock_gate_pins(liberty, {cell.master for cell in cell_of.values()})
        self.gate_of_cell = {cell.name: gate for gate, cell in cell_of.items()}
        self.output = {}
        self.input = {}
        self.parent = {}
        self.root = {}
        for gate, cell in cell_of.items():
            clock_pin, output_pin = self.pins[cell.master]
            if not cell.pins.get(output_pin) or not cell.pins.get(clock_pin):
                raise ActivityError(f"gate {gate}: {cell.name} has no net on {output_pin} or {clock_pin}")
            self.output[gate] = cell.pins[output_pin][0]
            self.input[gate] = cell.pins[clock_pin][0]
            _, source = self.clock_above(cell)
            self.parent[gate] = self.gate_of_cell.get(source, source)
            self.root[gate] = self.root_port(cell)

    # the first clock gate or port above a gate's clock pin, through buffers and inverters
    def clock_above(self, cell):
        if cell.master not in self.pins:
            self.pins.update(clock_gate_pins(self.liberty, {cell.master}))
        kind, source = self.level.clock_source(cell.pins[self.pins[cell.master][0]][0])
        if kind not in ("gate", "port"):
            raise ActivityError(f"{cell.name}: the clock comes from {kind} {source}, not a port or a gate")
        return kind, source

    def root_port(self, cell):
        seen = set()
        while True:
            if cell.name in seen:
                raise ActivityError(f"{cell.name}: the clock gates above it form a loop")
            seen.add(cell.name)
            kind, source = self.clock_above(cell)
            if kind == "port":
                return source
            cell = self.instances[source]


def window_times(path):
    with open(path) as handle:
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", handle.read(), re.M))
    times = {}
    for window in WINDOWS:
        try:
            times[window] = (int(figures[f"{window}_start_ns"]), int(figures[f"{window}_end_ns"]))
        except KeyError:
            continue
        if times[window][1] <= times[window][0]:
            raise ActivityError(f"{path}: the {window} window ends before it starts")
    return times


def duration_ps(header, path):
    match = re.fullmatch(r"\s*(\d+)\s*(fs|ps|ns|us|ms|s)\s*", header.get("TIMESCALE", ""))
    if not match or "DURATION" not in header:
        raise ActivityError(f"{path}: no TIMESCALE or DURATION")
    return int(header["DURATION"]) * int(match.group(1)) * TIME_UNITS_PS[match.group(2)]


def net_activity(nets, module, net, path):
    """T0, T1, TX and TC of a net, under its own name or a name that an assign gives it."""
    names = [net, module.assigns.get(net)] + [target for target, source in module.assigns.items() if source == net]
    for name in names:
        if name is not None and name in nets:
            states = dict(nets[name])
            if "TC" not in states or "T1" not in states:
                raise ActivityError(f"{path}: net {name} has no TC or T1")
            return {state: int(value) for state, value in states.items()}
    raise ActivityError(f"{path}: no activity of net {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="netlist of the top, with the partition as a black box")
    parser.add_argument("--top-module", default="morwell_det")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--design", required=True, help="design description with the clock periods")
    parser.add_argument("--expectations", required=True)
    parser.add_argument("--log", required=True, help="log of the whole gate-level run, for the windows")
    parser.add_argument("--saif", required=True, action="append", metavar="WINDOW=FILE",
                        help="net activity of a window from the simulator")
    parser.add_argument("--scope", default="morwell_det_tb/dut")
    parser.add_argument("--window", action="append", choices=WINDOWS,
                        help="judge only these windows (all three by default)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    judged = [window for window in WINDOWS if window in (args.window or WINDOWS)]
    rows = []
    misses = []
    try:
        gates, rules = read_expectations(args.expectations)
        for window in judged:
            for gate in gates:
                if not any(rule.window == window and rule.gate == gate for rule in rules):
                    raise ActivityError(f"{args.expectations}: no expectation of {gate} in the {window} window")

        saif_paths = {}
        for entry in args.saif:
            window, _, path = entry.partition("=")
            if window not in WINDOWS or not path:
                raise ActivityError(f"--saif {entry}: expected WINDOW=FILE with WINDOW one of {', '.join(WINDOWS)}")
            saif_paths[window] = path
        for window in judged:
            if window not in saif_paths:
                raise ActivityError(f"no activity of the {window} window")

        with open(args.design) as handle:
            periods = {clock["port"]: float(clock["period_ns"]) for clock in json.load(handle)["clocks"]}

        times = window_times(args.log)
        for window in judged:
            if window not in times:
                raise ActivityError(f"{args.log}: no FIGURE {window}_start_ns or {window}_end_ns")

        cells = read_liberty(args.liberty)
        modules = read_verilog(args.netlist)
        if args.top_module not in modules:
            raise ActivityError(f"{args.netlist}: no module {args.top_module}")
        module = modules[args.top_module]
        nets = GateNets(module, cells, args.liberty, gates)

        structure = []
        for gate, expected in gates.items():
            found = nets.parent[gate]
            root = nets.root[gate]
            if root not in periods:
                raise ActivityError(f"gate {gate}: root clock {root} has no period in {args.design}")
            verdict = "PASS" if found == expected else "FAIL"
            structure.append((gate, expected, found, root, nets.output[gate], verdict))
            if verdict == "FAIL":
                misses.append(f"miss: structure {gate} is below {found}, expected below {expected}")

        scope = tuple(args.scope.split("/"))
        for window in judged:
            header, activity = read_saif(saif_paths[window])
            path = saif_paths[window]
            if scope not in activity:
                raise ActivityError(f"{path}: no nets under {args.scope}")
            top_nets = activity[scope]
            duration = duration_ps(header, path)
            start, end = times[window]
            shortfall = 100.0 * ((end - start) * 1000.0 - duration) / ((end - start) * 1000.0)
            if not 0.0 <= shortfall <= MAX_SHORTFALL_PCT:
                raise ActivityError(f"{path}: activity covers {duration / 1000.0:.1f} ns of the {end - start} ns "
                                    f"{window} window")
            for gate in gates:
                nominal = duration / (periods[nets.root[gate]] * 1000.0)
                figures = {}
                unknown = {}
                for side, net in (("", nets.output[gate]), ("input_", nets.input[gate])):
                    states = net_activity(top_nets, module, net, path)
                    # a closed gate holds its clock low, so a burst of edges starts with a rise
                    edges = math.ceil(states["TC"] / 2)
                    figures[side + "edges"] = edges
                    figures[side + "share"] = 100.0 * edges / nominal
                    figures[side + "high"] = 100.0 * states["T1"] / duration
                    figures[side + "toggles"] = states["TC"]
                    unknown[side] = states.get("TX", 0)
                for side, label in (("", gate), ("input_", f"{gate} (input)")):
                    own = [rule for rule in rules if rule.window == window and rule.gate == gate
                           and rule.measure.startswith("input_") == bool(side)]
                    if side and not own:
                        continue
                    failed = [rule for rule in own if not rule.holds(figures[rule.measure])]
                    expectation = ", ".join(rule.text() for rule in own) or "reported"
                    verdict = "FAIL" if failed or unknown[side] else "PASS"
                    if unknown[side]:
                        expectation += f", unknown for {unknown[side] / 1000.0:.0f} ns"
                    rows.append((label, window, figures[side + "edges"], figures[side + "toggles"],
                                 figures[side + "high"], figures[side + "share"], expectation, verdict))
                    for rule in failed:
                        misses.append(f"miss: {window} {label} passes {figures[side + 'edges']} edges, open share "
                                      f"{figures[side + 'share']:.3f}%, expected {rule.text()} "
                                      f"({args.expectations}:{rule.line})")
                    if unknown[side]:
                        misses.append(f"miss: {window} {label} is unknown for {unknown[side] / 1000.0:.0f} ns")
    except (ActivityError, NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"gate_activity: {error}", file=sys.stderr)
        return 2

    lines = [f"netlist {args.netlist}",
             "windows " + ", ".join(f"{window} {saif_paths[window]}" for window in judged),
             "",
             "gates and the clock above each:"]
    width = max(len(row[0]) for row in structure)
    lines.append(f"  {'gate':<{width}}  {'expected above':<30} {'found above':<30} {'root':<5} {'gated net':<24} verdict")
    for gate, expected, found, root, net, verdict in structure:
        lines.append(f"  {gate:<{width}}  {expected:<30} {found:<30} {root:<5} {net:<24} {verdict}")
    lines.append("")
    lines.append("open share: rising edges passed over the root clock's edges in the window; "
                 "high: time high over the window")
    width = max(len(row[0]) for row in rows) if rows else 4
    lines.append(f"  {'gate':<{width}}  {'window':<6} {'edges':>8} {'toggles':>8} {'high %':>8} {'open %':>9}  "
                 f"{'expectation':<34} verdict")
    for label, window, edges, toggles, high, share, expectation, verdict in rows:
        lines.append(f"  {label:<{width}}  {window:<6} {edges:>8} {toggles:>8} {high:>8.3f} {share:>9.3f}  "
                     f"{expectation:<34} {verdict}")
    lines.append("")
    lines.extend(misses)
    if misses:
        lines.append(f"FAIL gate activity: {len(misses)} misses")
    else:
        lines.append(f"PASS gate activity: {len(rows)} rows in {len(judged)} windows")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
