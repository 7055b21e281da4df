#!/usr/bin/env python3
"""Move the simulator's net activity onto the pins of the cells on each net.

The simulator writes one entry for each net of the top and of each partition instance, and none for the
kit's cells, while the timer reads a SAIF entry only as the pin of an instance. Every pin of a net,
driver and loads, gets that net's entry.
"""

import argparse
import re
import sys

from netlist import NetlistError, read_verilog


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# The timer takes an instance's name as written, without escapes, so a name must be a plain SAIF word.
_INSTANCE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")


def instance_word(name):
    if not _INSTANCE_NAME.match(name):
        raise NetlistError(f"instance name {name!r} cannot be written as a SAIF word")
    return name


_SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_saif(path):
    """Header lines, and the nets of each instance path below the file's root."""
    with open(path) as handle:
        text = handle.read()
    header = {}
    nets = {}
    stack = []
    tokens = _SAIF_TOKEN.findall(text)
    index = 0

    def group():
        nonlocal index
        if tokens[index] != "(":
            raise NetlistError(f"SAIF: expected '(' at token {index}")
        index += 1
        keyword = tokens[index]
        index += 1
        if keyword == "INSTANCE":
            stack.append(unescape(tokens[index]))
            index += 1
            while tokens[index] != ")":
                group()
            stack.pop()
        elif keyword == "NET":
            scope = tuple(stack)
            while tokens[index] != ")":
                index += 1
                name = unescape(tokens[index])
                index += 1
                states = []
                while tokens[index] == "(":
                    states.append((tokens[index + 1], tokens[index + 2]))
                    if tokens[index + 3] != ")":
                        raise NetlistError(f"SAIF: bad state of net {name}")
                    index += 4
                if tokens[index] != ")":
                    raise NetlistError(f"SAIF: bad entry of net {name}")
                index += 1
                nets.setdefault(scope, {})[name] = states
        elif keyword == "SAIFILE":
            while tokens[index] != ")":
                group()
        else:
            values = []
            depth = 0
            while depth > 0 or tokens[index] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                values.append(tokens[index])
                index += 1
            header[keyword] = " ".join(values)
        index += 1

    group()
    if index != len(tokens):
        raise NetlistError("SAIF: text after the end of the file")
    return header, nets


def states_text(states):
    return " ".join(f"({state} {value})" for state, value in states)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-module", default="morwell_det")
    parser.add_argument("--partition-module", default="corr_partition")
    parser.add_argument("--scope", default="morwell_det_tb/dut")
    parser.add_argument("--output", required=True)
    parser.add_argument("--stats", required=True, help="nets, unknown share and duration of the window")
    args = parser.parse_args()

    try:
        header, nets = read_saif(args.saif)
        modules = read_verilog(args.partition)
        modules.update(read_verilog(args.top))
        scope = tuple(args.scope.split("/"))
        if scope not in nets:
            raise NetlistError(f"SAIF has no nets under {args.scope}")

        # instance paths below the scope and the module each one holds
        levels = [((), args.top_module)]
        for instance in modules[args.top_module].instances:
            if instance.master == args.partition_module:
                levels.append(((instance.name,), args.partition_module))

        missing = 0
        pins = 0
        enables = {}
        out = ["(SAIFILE"]
        for key in ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION"):
            if key in header:
                out.append(f"({key} {header[key]})" if header[key] else f"({key} )")
        if "DURATION" not in header or "TIMESCALE" not in header:
            raise NetlistError("SAIF lacks DURATION or TIMESCALE")
        for name in scope:
            out.append(f"(INSTANCE {instance_word(name)}")
        for path, module_name in levels:
            module = modules[module_name]
            activity = nets.get(scope + path)
            if activity is None:
                raise NetlistError(f"SAIF has no nets of {'/'.join(scope + path)}")
            for name in path:
                out.append(f"(INSTANCE {instance_word(name)}")
            # the level's own ports, as the simulator named them
            out.append("(NET")
            for net, states in activity.items():
                out.append(f"({escape(net)} {states_text(states)})")
            out.append(")")
            for instance in module.instances:
                if instance.master in modules:
                    continue
                entries = []
                for pin, bits in instance.pins.items():
                    for position, net in enumerate(bits):
                        if net == "const":
                            continue
                        source = activity.get(module.assigns.get(net, net), activity.get(net))
                        pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        pins += 1
                        if source is None:
                            missing += 1
                            continue
                        entries.append(f"({escape(pin_name)} {states_text(source)})")
                        if instance.master.startswith("RM_") and pin.endswith("_MEN"):
                            high = sum(int(value) for state, value in source if state == "T1")
                            enables[instance.master] = enables.get(instance.master, 0) + high
                if entries:
                    out.append(f"(INSTANCE {instance_word(instance.name)}")
                    out.append("(NET")
                    out.extend(entries)
                    out.append(")")
                    out.append(")")
            out.extend(")" for _ in path)
        out.extend(")" for _ in scope)
        out.append(")")
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"saif_pins: {error}", file=sys.stderr)
        return 2

    # time that nets of the window spent at x, which the timer counts as neither 0 nor 1
    duration = int(header["DURATION"])
    recorded = [states for level in nets.values() for states in level.values()]
    unknown = sum(int(value) for states in recorded for state, value in states if state == "TX")
    toggling = sum(1 for states in recorded if any(state == "TC" and int(value) > 0 for state, value in states))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.stats, "w") as handle:
        handle.write(f"duration {duration} {header['TIMESCALE']}\n")
        handle.write(f"nets {len(recorded)}\n")
        handle.write(f"toggling_nets {toggling}\n")
        handle.write(f"unknown_share_pct {100.0 * unknown / (duration * len(recorded)):.3f}\n")
        handle.write(f"pins {pins}\n")
        handle.write(f"pins_without_activity {missing}\n")
        for master, high in sorted(enables.items()):
            handle.write(f"enable_high {master} {high}\n")
    print(f"saif_pins: {pins - missing} of {pins} cell pins on nets that the simulation recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
