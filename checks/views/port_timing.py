import argparse
import math
import sys
import tomllib

import liberty
import sdc as sdc_reader

SETUP_TYPES = {"setup_rising": "rise", "setup_falling": "fall"}
HOLD_TYPES = {"hold_rising": "rise", "hold_falling": "fall"}
LAUNCH_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
EDGES = ("rise", "fall")


def pairs(values, what):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"FAIL port timing: {what} must be given as NAME=PATH, not {value!r}")
        found[key] = path
    return found


def edge_time(clock, edge):
    return clock["waveform"][0 if edge == "rise" else 1]


def next_edge(clock, edge, after):
    """The first edge of this kind strictly after a time."""
    period, time = clock["period"], edge_time(clock, edge)
    return time + period * (math.floor((after - time) / period + 1e-9) + 1)


def last_edge(clock, edge, at):
    """The last edge of this kind at or before a time."""
    period, time = clock["period"], edge_time(clock, edge)
    return time + period * math.floor((at - time) / period + 1e-9)


def read_arrivals(path):
    """{(clock, corner): ns} from a file of 'CLOCK CORNER NS' lines."""
    arrivals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                clock, corner, value = words
                arrivals[(clock, corner)] = float(value)
            except ValueError:
                raise liberty.LibertyError(f"{path}:{number}: unparsed line {line.rstrip()!r}") from None
    return arrivals


class Driver:
    """The SDC's driving cell, from the kit's Liberty of the corner. Its delay counts, as in OpenSTA,
    beyond its delay into no load."""

    def __init__(self, path):
        self.library = liberty.parse(path)
        self.templates = liberty.templates(self.library)
        self.cache = {}

    def tables(self, cell, pin):
        if (cell, pin) not in self.cache:
            found = self.library.find("cell", cell)
            if len(found) != 1:
                raise liberty.LibertyError(f"driving cell {cell} is not in the kit's Liberty")
            output = liberty.cell_pins(found[0]).get(pin)
            timing = output.find("timing") if output is not None else []
            if not timing:
                raise liberty.LibertyError(f"driving cell {cell} has no arc to {pin}")
            self.cache[(cell, pin)] = {group.kind: liberty.Table(group, self.templates) for group in timing[0].groups}
        return self.cache[(cell, pin)]

    def drive(self, driver, edge, load):
        """(slew, delay) at a port of this load."""
        tables = self.tables(driver["cell"], driver["pin"])
        point = {"input_net_transition": driver[edge]}
        delay = tables[f"cell_{edge}"].value(**point, total_output_net_capacitance=load) \
            - tables[f"cell_{edge}"].value(**point, total_output_net_capacitance=0.0)
        return tables[f"{edge}_transition"].value(**point, total_output_net_capacitance=load), delay


def pin_load(pin):
    values = [float(pin.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
              if key in pin.attributes]
    if not values:
        raise liberty.LibertyError(f"pin {pin.args[0]} has no capacitance")
    return max(values)


class View:
    def __init__(self, path, level):
        self.path = path
        library = liberty.parse(path)
        self.templates = liberty.templates(library)
        self.pins = liberty.cell_pins(library.one("cell", level))

    def arcs(self, name, kinds, related=None):
        return [timing for timing in self.pins[name].find("timing")
                if timing.attributes.get("timing_type") in kinds
                and (related is None or timing.attributes.get("related_pin") == related)]

    def value(self, group, **point):
        return liberty.Table(group, self.templates).value(**point)


def check_view(level, mode, corner, constraints, view, arrivals, driver, unread, problems, rows):
    label = f"{level} {mode} {corner}"
    early = constraints.derates.get("early", 1.0)
    late = constraints.derates.get("late", 1.0)
    clock_of_port = {source: name for name, clock in constraints.clocks.items() for source in clock["sources"]}

    # clock ports: the pin's slew and delay from the driving cell, and the budgets' reference
    clocks = {}
    for name, clock in constraints.clocks.items():
        if len(clock["sources"]) != 1 or clock["sources"][0] not in view.pins:
            problems.append(f"{label}: clock {name} has no single pin in {view.path}")
            continue
        source = clock["sources"][0]
        if source not in constraints.drivers:
            problems.append(f"{label}: clock port {source} has no driving cell in the SDC")
            continue
        if (name, corner) not in arrivals:
            problems.append(f"{label}: no clock arrival of {name} at this corner")
            continue
        pin = view.pins[source]
        drive = {edge: driver.drive(constraints.drivers[source], edge, pin_load(pin)) for edge in EDGES}
        for timing in view.arcs(source, {"minimum_period"}):
            minimum = max(view.value(group) for group in timing.groups)
            if minimum > clock["period"]:
                problems.append(f"{label}: {source} needs a period of {minimum:.3f} ns, the SDC gives {clock['period']:.3f}")
        arrival = arrivals[(name, corner)]
        clocks[name] = {"arrival": arrival, "slew": {edge: drive[edge][0] for edge in EDGES},
                        "delay": {edge: drive[edge][1] for edge in EDGES}}

    def input_margins(port, pin, clock, reference, timing_clock, delays, uncertainty, source):
        if port not in constraints.drivers:
            problems.append(f"{label}: input {port} has no driving cell in the SDC")
            return
        data = {edge: driver.drive(constraints.drivers[port], edge, pin_load(pin)) for edge in EDGES}
        for side, kinds in (("setup", SETUP_TYPES), ("hold", HOLD_TYPES)):
            found = view.arcs(port, kinds, source)
            if not found:
                problems.append(f"{label}: input {port} has no {side} arc from {source}")
                continue
            margins = []
            for timing in found:
                capture = kinds[timing.attributes["timing_type"]]
                for edge in EDGES:
                    if not timing.find(f"{edge}_constraint"):
                        continue
                    value = view.value(timing.one(f"{edge}_constraint"),
                                       related_pin_transition=timing_clock["slew"][capture],
                                       constrained_pin_transition=data[edge][0])
                    if side == "setup":
                        arrive = reference + timing_clock["arrival"] * late + delays["max"] + data[edge][1]
                        required = next_edge(clock, capture, reference) + timing_clock["delay"][capture] \
                            - uncertainty.get("setup", 0.0) - value
                        margins.append(required - arrive)
                    else:
                        arrive = reference + timing_clock["arrival"] * early + delays["min"] + data[edge][1]
                        required = last_edge(clock, capture, reference) + timing_clock["delay"][capture] \
                            + uncertainty.get("hold", 0.0) + value
                        margins.append(arrive - required)
            if not margins:
                problems.append(f"{label}: input {port} has a {side} arc without a table")
                continue
            yield side, min(margins), delays["max" if side == "setup" else "min"]

    def output_margins(port, clock, capture, timing_clock, delays, uncertainty, source):
        if port not in constraints.loads:
            problems.append(f"{label}: output {port} has no load in the SDC")
            return
        load = constraints.loads[port]
        late_times, early_times = [], []
        for timing in view.arcs(port, LAUNCH_TYPES, source):
            launch = LAUNCH_TYPES[timing.attributes["timing_type"]]
            values = [view.value(group, input_net_transition=timing_clock["slew"][launch],
                                 total_output_net_capacitance=load)
                      for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
            if not values:
                continue
            start = edge_time(clock, launch) + timing_clock["delay"][launch]
            # the view writes its early times in the group with an sdf_cond
            if "sdf_cond" in timing.attributes:
                early_times.append((edge_time(clock, launch), start + min(values) * early))
            else:
                late_times.append((edge_time(clock, launch), start + max(values) * late))
        if not late_times or not early_times:
            problems.append(f"{label}: output {port} lacks a late or an early clock-to-output arc from {source}")
            return
        setup = min(next_edge(clock, capture, edge) + timing_clock["arrival"] * early - delays["max"]
                    - uncertainty.get("setup", 0.0) - time for edge, time in late_times)
        hold = min(time - (last_edge(clock, capture, edge) + timing_clock["arrival"] * late - delays["min"]
                           + uncertainty.get("hold", 0.0)) for edge, time in early_times)
        yield "setup", setup, delays["max"]
        yield "hold", hold, delays["min"]

    constrained = {**SETUP_TYPES, **HOLD_TYPES, **LAUNCH_TYPES}
    for direction in ("input", "output"):
        for port, entries in sorted(constraints.port_delays[direction].items()):
            if port in clock_of_port:
                continue
            pin = view.pins.get(port)
            if pin is None:
                problems.append(f"{label}: port {port} of the SDC has no pin in the view")
                continue
            if pin.attributes.get("direction") != direction:
                problems.append(f"{label}: {port} is {pin.attributes.get('direction')} in the view, {direction} in the SDC")
                continue
            arcs = view.arcs(port, constrained)
            if port in constraints.cases:
                rows.append((label, port, "constant", None, f"held at {constraints.cases[port]} in this mode"))
                continue
            if not arcs and port in unread:
                rows.append((label, port, "unread", None, "no arc, listed as an unread input"))
                continue
            wanted = {constraints.clocks[clock]["sources"][0] for clock, _ in entries}
            for timing in arcs:
                if timing.attributes.get("related_pin") not in wanted:
                    problems.append(f"{label}: {port} has an arc from {timing.attributes.get('related_pin')}, "
                                    f"but the SDC times it from {', '.join(sorted(wanted))}")
            for (clock_name, clock_fall), delays in entries.items():
                if clock_name not in clocks:
                    continue
                if "min" not in delays or "max" not in delays:
                    problems.append(f"{label}: {port} lacks a -min or -max delay from {clock_name}")
                    continue
                clock = constraints.clocks[clock_name]
                edge = "fall" if clock_fall else "rise"
                uncertainty = constraints.uncertainty.get(clock_name, {})
                source = clock["sources"][0]
                if direction == "input":
                    margins = input_margins(port, pin, clock, edge_time(clock, edge), clocks[clock_name], delays,
                                            uncertainty, source)
                else:
                    margins = output_margins(port, clock, edge, clocks[clock_name], delays, uncertainty, source)
                for side, margin, delay in margins:
                    rows.append((label, port, side, margin, f"{direction} delay {delay:g} ns from {clock_name}"))
                    if margin < 0:
                        problems.append(f"{label}: {direction} {port} misses its {side} budget by {-margin:.3f} ns")

    covered = set(constraints.port_delays["input"]) | set(constraints.port_delays["output"]) | set(clock_of_port)
    for name in sorted(set(view.pins) - covered):
        if view.arcs(name, constrained):
            rows.append((label, name, "no delay", None, "has arcs, but the SDC gives it no port delay"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH of each mode that the views serve")
    parser.add_argument("--arrival", nargs="+", required=True, help="MODE=PATH of the clock arrivals of each mode")
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=PATH of the level's timing views")
    parser.add_argument("--cells", nargs="+", required=True, help="CORNER=PATH of the kit's cell Liberty")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for unread inputs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sdcs, arrival_files = pairs(args.sdc, "--sdc"), pairs(args.arrival, "--arrival")
    libs, cells = pairs(args.lib, "--lib"), pairs(args.cells, "--cells")
    problems, rows = [], []
    try:
        with open(args.config, "rb") as stream:
            config = tomllib.load(stream)
        unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
                  for name in entry.get("names", [])}
        missing = sorted(set(libs) - set(cells)) + sorted(set(sdcs) ^ set(arrival_files))
        if missing:
            raise liberty.LibertyError(f"no kit Liberty, SDC or arrival for {', '.join(missing)}")
        drivers = {corner: Driver(cells[corner]) for corner in libs}
        views = {corner: View(path, args.level) for corner, path in libs.items()}
        for mode, path in sdcs.items():
            constraints = sdc_reader.parse(path)
            arrivals = read_arrivals(arrival_files[mode])
            if constraints.design != args.level:
                problems.append(f"{path} constrains {constraints.design}, not {args.level}")
                continue
            for corner, view in views.items():
                check_view(args.level, mode, corner, constraints, view, arrivals, drivers[corner], unread,
                           problems, rows)
    except (OSError, liberty.LibertyError, sdc_reader.SdcError, tomllib.TOMLDecodeError, KeyError, IndexError,
            ValueError) as error:
        problems.append(f"cannot read the views: {error}")

    with open(args.report, "w") as stream:
        stream.write(f"port timing of {args.level}: margins in ns against the SDC's budgets\n")
        for label, port, side, margin, note in rows:
            shown = f"{margin:9.3f}" if margin is not None else f"{'':9}"
            stream.write(f"{label:<30}{port:<18}{side:<10}{shown}  {note}\n")
    worst = {}
    for label, port, side, margin, note in rows:
        if margin is not None and ((label, side) not in worst or margin < worst[(label, side)][0]):
            worst[(label, side)] = (margin, port)
    print(f"port timing of {args.level}: worst margin of each view and mode in ns (every port in {args.report})")
    for (label, side), (margin, port) in sorted(worst.items()):
        print(f"  {label:<30}{side:<7}{margin:8.3f}  {port}")
    skipped = sorted({(port, side, note) for _, port, side, margin, note in rows if margin is None})
    for port, side, note in skipped:
        print(f"  not compared: {port}, {note}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL port timing of {args.level}: {len(problems)} problems")
        sys.exit(1)
    if not worst:
        print(f"FAIL port timing of {args.level}: no port was compared")
        sys.exit(1)
    print(f"PASS port timing of {args.level}")


if __name__ == "__main__":
    main()
