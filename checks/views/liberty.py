import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise LibertyError(f"line {self.line}: {len(found)} groups {kind} {name or ''} in {self.kind} {self.args}")
        return found[0]


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: unreadable text {text[position:position + 40]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    """The top group of a Liberty file, with every attribute and group; anything else is an error."""
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream_tokens):
            raise LibertyError(f"{path}: the file ends inside a statement")
        word, line = stream_tokens[position]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: {expected!r} expected, found {word!r}")
        position += 1
        return word, line

    def arguments():
        take("(")
        values = []
        while True:
            word, line = take()
            if word == ")":
                return values
            if word == ",":
                continue
            if word in "{}:;(":
                raise LibertyError(f"{path}:{line}: {word!r} in an argument list")
            values.append(unquote(word))

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise LibertyError(f"{path}:{line}: statement starts with {word!r}")
            following, _ = stream_tokens[position] if position < len(stream_tokens) else (None, None)
            if following == ":":
                take(":")
                value, _ = take()
                if value in "(){}:;,":
                    raise LibertyError(f"{path}:{line}: attribute {word} has no value")
                take(";")
                group.attributes[word] = unquote(value)
            elif following == "(":
                values = arguments()
                after, after_line = take()
                if after == "{":
                    child = Group(word, values, line)
                    group.groups.append(child)
                    body(child)
                elif after == ";":
                    group.complex.setdefault(word, []).append(values)
                else:
                    raise LibertyError(f"{path}:{after_line}: {after!r} after {word}(...)")
            else:
                raise LibertyError(f"{path}:{line}: unparsed statement at {word!r}")

    word, line = take()
    top = Group(word, arguments(), line)
    take("{")
    body(top)
    if position != len(stream_tokens):
        raise LibertyError(f"{path}:{stream_tokens[position][1]}: text after the library group")
    return top


def numbers(text):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError as error:
        raise LibertyError(f"unreadable numbers {text!r}: {error}") from None


class Table:
    """A lookup table with its template's variables, interpolated and extrapolated linearly."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        indexes = []
        for axis in (1, 2):
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if index is None and variable is None:
                break
            if index is None or variable is None:
                raise LibertyError(f"line {group.line}: table {group.kind} has no index or variable {axis}")
            indexes.append(numbers(index[0][0]))
            self.variables.append(variable)
        rows = [numbers(row) for row in group.complex["values"][0]]
        if not indexes:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise LibertyError(f"line {group.line}: scalar table with {rows}")
        elif len(indexes) == 1:
            rows = [value for row in rows for value in row]
            if len(rows) != len(indexes[0]):
                raise LibertyError(f"line {group.line}: {len(rows)} values for {len(indexes[0])} indexes")
        elif len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
            raise LibertyError(f"line {group.line}: table shape does not match its indexes")
        self.indexes = indexes
        self.rows = rows

    @staticmethod
    def _segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(index) - 1 and value > index[upper]:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def value(self, **point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"table needs {', '.join(missing)}")
        if not self.indexes:
            return self.rows[0][0]
        lower, upper, share = self._segment(self.indexes[0], point[self.variables[0]])
        if len(self.indexes) == 1:
            return self.rows[lower] + share * (self.rows[upper] - self.rows[lower])
        low2, up2, share2 = self._segment(self.indexes[1], point[self.variables[1]])

        def along(row):
            return row[low2] + share2 * (row[up2] - row[low2])

        first, second = along(self.rows[lower]), along(self.rows[upper])
        return first + share * (second - first)


def templates(library):
    return {group.args[0]: group for group in library.find("lu_table_template")}


def cell_pins(cell):
    """Every pin of a cell by name, bus members included."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return pins
