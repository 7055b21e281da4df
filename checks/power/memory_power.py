#!/usr/bin/env python3
"""Memory power of each window from every macro clock pin's rising edges by the state of its port's MEN,
WEN and REN, times the kit's energy of that state, plus the macros' leakage."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from clock_pin_power import CheckError, evaluate, unit_value  # noqa: E402
from netlist import NetlistError, read_verilog  # noqa: E402

WINDOWS = ("full", "search", "idle")

# state bits in the order that the counter prints them
STATES = [f"{state:03b}" for state in range(8)]
ENABLES = ("MEN", "WEN", "REN")

_RECORD = re.compile(
    r"MEMORY_EDGES (?P<path>.+?) macro=(?P<macro>\S+) port=(?P<port>\S+) window=(?P<window>\S+)"
    r" start_ns=(?P<start>\d+) end_ns=(?P<end>\d+)"
    + "".join(rf" edges_{state}=(?P<edges_{state}>\d+)" for state in STATES)
    + r" unknown_state=(?P<unknown_state>\d+) unknown_edge=(?P<unknown_edge>\d+) zero_width=(?P<zero_width>\d+)\s*$")

_FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$", re.M)


class PowerError(Exception):
    pass


def state_label(state):
    return " ".join(f"{name}={bit}" for name, bit in zip(ENABLES, state))


# Liberty groups and attributes. A simple attribute takes one value, and the kit's memory files leave
# out the semicolon after some of them (sdf_cond, when).

_LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = _LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise PowerError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("value", match.group(1))
        elif match.group(2):
            yield (match.group(2), match.group(2))
        elif match.group(3):
            yield ("value", match.group(3))


def read_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    tokens.append(("end", None))
    root = Group("file", [])
    stack = [root]
    index = 0
    while tokens[index][0] != "end":
        kind, value = tokens[index]
        if kind == "}":
            stack.pop()
            if not stack:
                raise PowerError(f"{path}: unbalanced braces")
            index += 1
        elif kind == ";":
            index += 1
        elif kind == "value" and tokens[index + 1][0] == ":" and tokens[index + 2][0] == "value":
            stack[-1].attributes[value] = tokens[index + 2][1]
            index += 3
        elif kind == "value" and tokens[index + 1][0] == "(":
            end = index + 2
            arguments = []
            while tokens[end][0] not in (")", "end"):
                if tokens[end][0] != ",":
                    arguments.append(tokens[end][1])
                end += 1
            if tokens[end][0] == "end":
                raise PowerError(f"{path}: unbalanced parentheses after {value}")
            if tokens[end + 1][0] == "{":
                group = Group(value, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(value, arguments)
                index = end + 1
        else:
            raise PowerError(f"{path}: cannot read the statement at {value!r}")
    if len(stack) != 1:
        raise PowerError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise PowerError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(attribute):
    text = " ".join(attribute) if isinstance(attribute, list) else attribute
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# kit data of one macro type

class MacroType:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        library = read_liberty(path)
        self.library = library.arguments[0]
        cells = library.find("cell", name)
        if len(cells) != 1:
            raise PowerError(f"{path}: {len(cells)} cells {name}")
        cell = cells[0]

        # an internal power entry is in capacitive_load_unit times voltage_unit squared
        capacitance = library.attributes.get("capacitive_load_unit")
        voltage = library.attributes.get("voltage_unit")
        leakage = library.attributes.get("leakage_power_unit")
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            raise PowerError(f"{path}: no capacitive_load_unit in the library header")
        if voltage is None or leakage is None:
            raise PowerError(f"{path}: no voltage_unit or leakage_power_unit in the library header")
        try:
            farad = float(capacitance[0]) * unit_value(f"1{capacitance[1].strip()}", "F")
            volt = unit_value(voltage, "V")
            self.watt = unit_value(leakage, "W")
        except (CheckError, ValueError) as error:
            raise PowerError(f"{path}: {error}")
        self.joule = farad * volt ** 2
        self.unit_text = f"capacitive_load_unit ({capacitance[0]}, {capacitance[1]}) times voltage_unit {voltage} squared"
        self.leakage_text = f"leakage_power_unit {leakage}"

        if "cell_leakage_power" not in cell.attributes:
            raise PowerError(f"{path}: {name} has no cell_leakage_power")
        self.leakage = float(cell.attributes["cell_leakage_power"])

        # one energy a rising edge for each state of each clock pin
        self.ports = {}
        self.groups = {}
        for pin in cell.find("pin"):
            pin_name = pin.arguments[0]
            if pin.attributes.get("clock") != "true":
                continue
            if not pin_name.endswith("_CLK"):
                raise PowerError(f"{path}: clock pin {pin_name} of {name} is not named PORT_CLK")
            port = pin_name[:-len("_CLK")]
            self.ports[port] = self.port_energies(pin, port)
        if not self.ports:
            raise PowerError(f"{path}: {name} has no clock pin")

    def port_energies(self, pin, port):
        pin_name = pin.arguments[0]
        groups = pin.find("internal_power")
        for group in groups:
            if "when" not in group.attributes:
                raise PowerError(f"{self.path}: {pin_name} of {self.name} has an internal_power group without when")
            if "related_pin" in group.attributes:
                raise PowerError(f"{self.path}: {pin_name} of {self.name} has an internal_power group with a related pin")
        energies = {}
        for state in STATES:
            levels = {f"{port}_{enable}": bit == "1" for enable, bit in zip(ENABLES, state)}
            try:
                matching = [group for group in groups if evaluate(group.attributes["when"], levels)]
            except CheckError as error:
                raise PowerError(f"{self.path}: {pin_name} of {self.name}: {error}")
            if len(matching) != 1:
                raise PowerError(f"{self.path}: {len(matching)} internal_power groups of {self.name} {pin_name} "
                                 f"for {state_label(state)}, where exactly one must match")
            group = matching[0]
            energy = {}
            for edge in ("rise", "fall"):
                table = group.find(f"{edge}_power")
                if len(table) != 1 or table[0].arguments[:1] != ["scalar"]:
                    raise PowerError(f"{self.path}: {self.name} {pin_name} when {group.attributes['when']!r} "
                                     f"has no scalar {edge}_power")
                values = numbers(table[0].attributes.get("values", ""))
                if len(values) != 1:
                    raise PowerError(f"{self.path}: {self.name} {pin_name} {edge}_power holds {len(values)} values")
                energy[edge] = values[0]
            if energy["fall"] != 0.0:
                raise PowerError(f"{self.path}: {self.name} {pin_name} has a falling-edge energy, which is not counted")
            energies[state] = energy["rise"]
            self.groups[(port, state)] = group.attributes["when"]
        return energies


# inputs

def read_figures(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise PowerError(f"{path}: the run did not pass")
    return dict(_FIGURE.findall(text)), text


def read_records(text, path):
    records = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("MEMORY_EDGES"):
            continue
        match = _RECORD.match(line)
        if not match:
            raise PowerError(f"{path}:{number}: cannot read {line.strip()!r}")
        instance = re.sub(r"[\\ ]", "", match.group("path")).rsplit(".", 1)[0]
        key = (instance, match.group("port"), match.group("window"))
        if key in records:
            raise PowerError(f"{path}:{number}: a second record of {instance} port {key[1]} in window {key[2]}")
        records[key] = {
            "macro": match.group("macro"),
            "start": int(match.group("start")),
            "end": int(match.group("end")),
            "edges": {state: int(match.group(f"edges_{state}")) for state in STATES},
            "unknown_state": int(match.group("unknown_state")),
            "unknown_edge": int(match.group("unknown_edge")),
            "zero_width": int(match.group("zero_width")),
            "line": number,
        }
    if not records:
        raise PowerError(f"{path}: no MEMORY_EDGES record")
    return records


def macro_instances(args):
    modules = read_verilog(args.partition)
    modules.update(read_verilog(args.top))
    for name in (args.top_module, args.partition_module):
        if name not in modules:
            raise PowerError(f"no module {name} in the netlists")
    scope = args.scope.replace("/", ".")
    instances = {}
    for instance in modules[args.top_module].instances:
        if instance.master.startswith("RM_"):
            instances[f"{scope}.{instance.name}"] = (instance.master, "top")
        elif instance.master == args.partition_module:
            for inner in modules[args.partition_module].instances:
                if inner.master.startswith("RM_"):
                    instances[f"{scope}.{instance.name}.{inner.name}"] = (inner.master, instance.name)
    if not instances:
        raise PowerError("the netlists hold no memory macro")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--access", required=True, help="log of the run with the edge counters")
    parser.add_argument("--log", required=True, help="log of the whole gate-level run, for the windows")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-module", default="morwell_det")
    parser.add_argument("--partition-module", default="corr_partition")
    parser.add_argument("--scope", default="morwell_det_tb/dut")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="MACRO=FILE")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        macros = {}
        for entry in args.liberty:
            name, _, path = entry.partition("=")
            if not path:
                raise PowerError(f"no Liberty file of {name} in the kit")
            macros[name] = MacroType(name, path)

        figures, _ = read_figures(args.log)
        windows = {}
        for window in WINDOWS:
            try:
                windows[window] = (int(figures[f"{window}_start_ns"]), int(figures[f"{window}_end_ns"]))
            except KeyError:
                raise PowerError(f"{args.log}: no FIGURE {window}_start_ns or {window}_end_ns")
            if windows[window][1] <= windows[window][0]:
                raise PowerError(f"{args.log}: the {window} window ends before it starts")
        access_figures, access_text = read_figures(args.access)
        if access_figures != figures:
            differing = sorted(key for key in set(figures) | set(access_figures)
                               if figures.get(key) != access_figures.get(key))
            raise PowerError(f"{args.access}: the counting run's FIGURE lines differ from the first run's "
                             f"({', '.join(differing)})")
        records = read_records(access_text, args.access)

        instances = macro_instances(args)
        for path, (master, _) in instances.items():
            if master not in macros:
                raise PowerError(f"{path} is a {master}, an unknown macro type")

        for (path, port, window), record in sorted(records.items()):
            where = f"{args.access}:{record['line']}"
            if record["macro"] not in macros:
                raise PowerError(f"{where}: unknown macro type {record['macro']}")
            if path not in instances:
                raise PowerError(f"{where}: {path} is no macro of the netlists")
            if instances[path][0] != record["macro"]:
                raise PowerError(f"{where}: {path} is a {instances[path][0]}, not a {record['macro']}")
            if port not in macros[record["macro"]].ports:
                raise PowerError(f"{where}: {record['macro']} has no clock pin {port}_CLK")
            if window not in windows:
                raise PowerError(f"{where}: unknown window {window}")
            if (record["start"], record["end"]) != windows[window]:
                raise PowerError(f"{where}: the {window} window runs from {record['start']} to {record['end']} ns, "
                                 f"not from {windows[window][0]} to {windows[window][1]} ns")
            undecided = record["unknown_state"] + record["unknown_edge"] + record["zero_width"]
            if undecided:
                raise PowerError(f"{where}: {path} port {port} in the {window} window has edges that cannot be "
                                 f"counted ({record['unknown_state']} with an unknown state, "
                                 f"{record['unknown_edge']} through an unknown clock, "
                                 f"{record['zero_width']} of zero width)")
        for path, (master, _) in sorted(instances.items()):
            for port in sorted(macros[master].ports):
                for window in WINDOWS:
                    if (path, port, window) not in records:
                        raise PowerError(f"{args.access}: no record of {path} port {port} in the {window} window")
    except (PowerError, CheckError, NetlistError, OSError, ValueError) as error:
        print(f"memory_power: {error}", file=sys.stderr)
        return 2

    # power of each window by level and macro type, in mW
    levels = ["top"] + sorted({level for _, level in instances.values()} - {"top"})
    power = {}
    edges = {}
    for window, (start, end) in windows.items():
        seconds = (end - start) * 1e-9
        for path, (master, level) in instances.items():
            macro = macros[master]
            energy = 0.0
            for port, energies in macro.ports.items():
                counts = records[(path, port, window)]["edges"]
                for state, count in counts.items():
                    energy += count * energies[state] * macro.joule
                    key = (window, master, port, state)
                    edges[key] = edges.get(key, 0) + count
            dynamic = 1e3 * energy / seconds
            leakage = 1e3 * macro.leakage * macro.watt
            for level_key in (level, "all"):
                for master_key in (master, "all"):
                    entry = power.setdefault((window, level_key, master_key), [0.0, 0.0, 0])
                    entry[0] += dynamic
                    entry[1] += leakage
                    entry[2] += 1

    lines = ["generated by checks/power/memory_power.py from the memory clock edges of the gate-level run "
             f"{args.access}, windows from {args.log}",
             "",
             "energy of a rising clock edge by the state {MEN, WEN, REN} of its port, from the kit's Liberty"]
    for name, macro in macros.items():
        lines.append(f"liberty {name} {macro.path} (library {macro.library})")
        lines.append(f"energy_unit {name} {macro.joule:.0e} J, {macro.unit_text}")
        lines.append(f"leakage {name} {macro.leakage:g} x {macro.watt:.0e} W, cell_leakage_power in {macro.leakage_text}")
        for port, energies in macro.ports.items():
            for state in STATES:
                lines.append(f"group {name} {port}_CLK {state} {energies[state] * macro.joule * 1e12:.4f} pJ "
                             f"when \"{macro.groups[(port, state)]}\"")
    lines += ["", "rising edges by window, macro type, port and state {MEN, WEN, REN}, all instances"]
    for window in WINDOWS:
        lines.append(f"window {window} {windows[window][0]} {windows[window][1]}")
        for name, macro in macros.items():
            for port in macro.ports:
                counts = " ".join(f"{state}:{edges.get((window, name, port, state), 0)}" for state in STATES)
                lines.append(f"edges {window} {name} {port} {counts}")
    lines += ["", "memory power in mW: memory_mw WINDOW LEVEL MACRO TOTAL (edges DYNAMIC, leakage LEAKAGE, MACROS)"]
    for window in WINDOWS:
        for level in levels + ["all"]:
            for master in list(macros) + ["all"]:
                entry = power.get((window, level, master))
                if entry is None:
                    continue
                lines.append(f"memory_mw {window} {level} {master} {entry[0] + entry[1]:.4f} "
                             f"(edges {entry[0]:.4f}, leakage {entry[1]:.4f}, {entry[2]} macros)")
    text = "\n".join(lines) + "\n"
    with open(args.report + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.report + ".new", args.report)

    print(f"{'window':8} " + " ".join(f"{level:>9}" for level in levels + ["all"]) + "  (memory mW)")
    for window in WINDOWS:
        print(f"{window:8} " + " ".join(f"{sum(power[(window, level, 'all')][:2]):9.3f}" for level in levels + ["all"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
