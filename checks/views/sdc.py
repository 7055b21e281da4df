class SdcError(Exception):
    pass


def words(text, where):
    """Tcl words of one command: braces stay literal, brackets become nested word lists."""
    result = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        if char == "{":
            depth, end = 1, position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise SdcError(f"{where}: unbalanced braces")
            result.append(text[position + 1:end - 1])
            position = end
        elif char == "[":
            depth, end = 1, position + 1
            while end < len(text) and depth:
                depth += {"[": 1, "]": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise SdcError(f"{where}: unbalanced brackets")
            result.append(words(text[position + 1:end - 1], where))
            position = end
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise SdcError(f"{where}: unbalanced quotes")
            result.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in "[{":
                    raise SdcError(f"{where}: substitution inside a word")
                end += 1
            result.append(text[position:end])
            position = end
    return result


def objects(word, where):
    """(kind, names) of an object list such as [get_ports {a b}] or [list [get_clocks x] ...]."""
    if not isinstance(word, list) or not word:
        raise SdcError(f"{where}: object list expected, found {word!r}")
    command = word[0]
    if command == "list":
        kinds, names = set(), []
        for item in word[1:]:
            kind, found = objects(item, where)
            kinds.add(kind)
            names += found
        if len(kinds) != 1:
            raise SdcError(f"{where}: a list mixes {sorted(kinds)}")
        return kinds.pop(), names
    kinds = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_cells": "cell"}
    if command not in kinds or len(word) != 2 or not isinstance(word[1], str):
        raise SdcError(f"{where}: unread object query {word!r}")
    return kinds[command], word[1].split()


def options(arguments, flags, values, where):
    """Options with a value, flags, and what is left, in order."""
    found, rest = {}, []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if isinstance(word, str) and word.startswith("-") and not _number(word):
            if word in flags:
                found[word] = True
            elif word in values:
                if index + 1 >= len(arguments):
                    raise SdcError(f"{where}: {word} has no value")
                found[word] = arguments[index + 1]
                index += 1
            else:
                raise SdcError(f"{where}: unread option {word}")
        else:
            rest.append(word)
        index += 1
    return found, rest


def _number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def number(word, where):
    try:
        return float(word)
    except (TypeError, ValueError):
        raise SdcError(f"{where}: number expected, found {word!r}") from None


class Constraints:
    def __init__(self):
        self.design = None
        self.clocks = {}
        self.uncertainty = {}
        self.propagated = set()
        self.port_delays = {"input": {}, "output": {}}
        self.loads = {}
        self.drivers = {}
        self.cases = {}
        self.derates = {}
        self.exceptions = []


def parse(path):
    """What an SDC from write_sdc states; every command and option must be read, or it is an error."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    commands, pending, start = [], "", 0
    for number_, line in enumerate(lines, 1):
        if not pending:
            start = number_
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            commands.append((start, text))
    if pending:
        raise SdcError(f"{path}: the file ends in a continued line")

    sdc = Constraints()
    for line, text in commands:
        where = f"{path}:{line}"
        command, *arguments = words(text, where)
        if command == "current_design":
            if len(arguments) != 1:
                raise SdcError(f"{where}: current_design takes one name")
            sdc.design = arguments[0]
        elif command == "create_clock":
            found, rest = options(arguments, set(), {"-name", "-period", "-waveform"}, where)
            period = number(found.get("-period"), where)
            waveform = [number(value, where) for value in found.get("-waveform", f"0 {period / 2}").split()]
            kind, sources = objects(rest[0], where) if len(rest) == 1 else (None, None)
            if kind != "port" or "-name" not in found or len(waveform) != 2:
                raise SdcError(f"{where}: create_clock needs -name, -period and one port list")
            sdc.clocks[found["-name"]] = {"period": period, "waveform": waveform, "sources": sources}
        elif command == "set_clock_uncertainty":
            found, rest = options(arguments, {"-setup", "-hold"}, set(), where)
            if len(rest) != 2 or len(found) != 1:
                raise SdcError(f"{where}: set_clock_uncertainty needs -setup or -hold, a value and a clock")
            clocks = rest[1].split() if isinstance(rest[1], str) else objects(rest[1], where)[1]
            for clock in clocks:
                sdc.uncertainty.setdefault(clock, {})[next(iter(found))[1:]] = number(rest[0], where)
        elif command == "set_propagated_clock":
            kind, names = objects(arguments[0], where) if len(arguments) == 1 else (None, None)
            if kind != "clock":
                raise SdcError(f"{where}: set_propagated_clock takes one clock list")
            sdc.propagated.update(names)
        elif command in ("set_input_delay", "set_output_delay"):
            found, rest = options(arguments, {"-min", "-max", "-add_delay", "-clock_fall"},
                                  {"-clock", "-reference_pin"}, where)
            if len(rest) != 2 or "-clock" not in found:
                raise SdcError(f"{where}: {command} needs a value, -clock and a port list")
            clock_kind, clock = objects(found["-clock"], where)
            kind, ports = objects(rest[1], where)
            if clock_kind != "clock" or len(clock) != 1 or kind != "port":
                raise SdcError(f"{where}: {command} needs one clock and ports")
            sides = [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]
            reference = objects(found["-reference_pin"], where)[1][0] if "-reference_pin" in found else None
            direction = command.split("_")[1]
            for port in ports:
                entry = sdc.port_delays[direction].setdefault(port, {}).setdefault(
                    (clock[0], "-clock_fall" in found), {"reference": reference})
                for side in sides:
                    entry[side] = number(rest[0], where)
        elif command == "set_load":
            found, rest = options(arguments, {"-pin_load"}, set(), where)
            kind, ports = objects(rest[1], where) if len(rest) == 2 else (None, None)
            if kind != "port":
                raise SdcError(f"{where}: set_load needs a value and ports")
            for port in ports:
                sdc.loads[port] = number(rest[0], where)
        elif command == "set_driving_cell":
            found, rest = options(arguments, set(), {"-lib_cell", "-pin", "-input_transition_rise",
                                                     "-input_transition_fall", "-library"}, where)
            kind, ports = objects(rest[0], where) if len(rest) == 1 else (None, None)
            if kind != "port" or "-lib_cell" not in found or "-pin" not in found:
                raise SdcError(f"{where}: set_driving_cell needs -lib_cell, -pin and ports")
            for port in ports:
                sdc.drivers[port] = {
                    "cell": found["-lib_cell"], "pin": found["-pin"],
                    "rise": number(found.get("-input_transition_rise", "0"), where),
                    "fall": number(found.get("-input_transition_fall", "0"), where)}
        elif command == "set_case_analysis":
            kind, ports = objects(arguments[1], where) if len(arguments) == 2 else (None, None)
            if kind != "port":
                raise SdcError(f"{where}: set_case_analysis on something other than ports")
            for port in ports:
                sdc.cases[port] = arguments[0]
        elif command == "set_timing_derate":
            found, rest = options(arguments, {"-early", "-late", "-cell_delay", "-net_delay"}, set(), where)
            sides = [side for side in ("early", "late") if f"-{side}" in found]
            if len(rest) != 1 or len(sides) != 1:
                raise SdcError(f"{where}: set_timing_derate needs -early or -late and one value")
            sdc.derates[sides[0]] = number(rest[0], where)
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            found, rest = options(arguments, {"-ignore_clock_latency", "-setup", "-hold"},
                                  {"-from", "-to", "-through"}, where)
            for key in ("-from", "-to", "-through"):
                if key in found:
                    objects(found[key], where)
            if command in ("set_max_delay", "set_min_delay", "set_multicycle_path"):
                if len(rest) != 1:
                    raise SdcError(f"{where}: {command} needs one value")
                number(rest[0], where)
            elif rest:
                raise SdcError(f"{where}: {command} has stray words {rest}")
            sdc.exceptions.append(command)
        else:
            raise SdcError(f"{where}: unread command {command}")
    return sdc
