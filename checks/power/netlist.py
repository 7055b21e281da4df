"""Structural Verilog and Liberty, read just far enough to follow clock nets."""

import re


class NetlistError(Exception):
    pass


# liberty

def _block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError("unbalanced braces in liberty")


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pin = None
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False

    @property
    def is_buffer(self):
        return self._single_input_function() == "{0}"

    @property
    def is_tie(self):
        return not self.inputs and list(self.outputs.values()) in (["0"], ["1"])

    @property
    def is_inverter(self):
        return self._single_input_function() in ("!{0}", "{0}'", "!({0})", "({0})'")

    def _single_input_function(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        return function.replace(" ", "").replace(self.inputs[0], "{0}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = _block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = LibraryCell(match.group(1))
            cell.is_clock_gate = "clock_gating_integrated_cell" in body
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{", body)
            if flop:
                cell.is_flop = True
                clocked = re.search(r"clocked_on\s*:\s*\"?\s*([\w!]+)", body[flop.end():])
                if not clocked:
                    raise NetlistError(f"{cell.name}: flip-flop without clocked_on")
                cell.clock_pin = clocked.group(1).lstrip("!")
            cell.is_latch = bool(re.search(r"\blatch\s*\([^)]*\)\s*\{", body)) and not cell.is_clock_gate
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_end = _block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                # attributes of the pin itself, not of its timing and power groups
                flat = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", pin_body))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", flat)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", flat)
                if not direction:
                    raise NetlistError(f"{cell.name}/{pin.group(1)}: pin without direction")
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[cell.name] = cell
    return cells


# verilog

_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.X | re.S)


def _tokens(text):
    position = 0
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = {}


class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]

    # one net, a bit of a bus, a constant or a concatenation, as a list of bit names
    def expression(self, widths):
        value = self.take()
        if value == "{":
            items = []
            while True:
                items.extend(self.expression(widths))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return items
        if re.match(r"\d", value):
            return ["const"]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return self.bits(value, widths.get(value))

    def module(self):
        module = Module(self.take())
        widths = {}
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    widths[name] = bounds
                    if word == "input":
                        module.inputs.update(self.bits(name, bounds))
                    elif word in ("output", "inout"):
                        module.outputs.update(self.bits(name, bounds))
                    if self.take() == ";":
                        break
                continue
            if word == "assign":
                left = self.expression(widths)
                self.take("=")
                right = self.expression(widths)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    module.assigns[target] = source
                continue
            instance = Instance(word, self.take())
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                instance.pins[pin] = self.expression(widths) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(instance)


def read_verilog(path):
    with open(path) as handle:
        return _Parser(handle.read()).modules()
