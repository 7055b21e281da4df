import argparse
import fnmatch
import re
import sys
import tomllib

DIRECTIONS = {"in": "input", "out": "output", "inout": "inout"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+(?:\s*,\s*[\w$]+)*)\s*;\s*$")


class PortError(Exception):
    pass


def section_lines(path, title):
    """The lines of one section of a reStructuredText document, up to the next section of its level."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == title and underline and set(underline) <= set(underline[0]) \
                and len(underline) >= len(title) and underline[0] in "=-~^":
            body = []
            for next_index in range(index + 2, len(lines) - 1):
                following = lines[next_index + 1]
                if lines[next_index].strip() and following and set(following) == {underline[0]} \
                        and len(following) >= len(lines[next_index].strip()):
                    break
                body.append((next_index + 1, lines[next_index]))
            return body
    raise PortError(f"{path}: no section {title!r}")


def list_tables(path, body):
    """Rows of each list-table in a section, as lists of cell texts."""
    tables, rows, table_indent = [], None, None
    for number, line in body:
        stripped = line.strip()
        if stripped.startswith(".. list-table::"):
            rows, table_indent = [], len(line) - len(line.lstrip())
            tables.append(rows)
            continue
        if rows is None:
            continue
        indent = len(line) - len(line.lstrip())
        if stripped and indent <= table_indent:
            rows, table_indent = None, None
            continue
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped == "* -":
            rows.append([""])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped == "-" and rows:
            rows[-1].append("")
        elif stripped.startswith(":") or not stripped:
            continue
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            raise PortError(f"{path}:{number}: unparsed table line {line!r}")
    return tables


def interface_ports(path, title):
    """{port: (direction, width)} from the port table of a section."""
    for rows in list_tables(path, section_lines(path, title)):
        if not rows or [cell.lower() for cell in rows[0][:3]] != ["port", "dir", "width"]:
            continue
        ports = {}
        for row in rows[1:]:
            names = re.findall(r"``([^`]+)``", row[0])
            directions = [word.strip() for word in row[1].split(",")]
            if not names or not row[2].strip().isdigit() or any(word not in DIRECTIONS for word in directions):
                raise PortError(f"{path}: unparsed port row {row}")
            if len(directions) not in (1, len(names)):
                raise PortError(f"{path}: {len(directions)} directions for {len(names)} ports in {row}")
            for index, name in enumerate(names):
                if name in ports:
                    raise PortError(f"{path}: port {name} is listed twice")
                direction = directions[index if len(directions) > 1 else 0]
                ports[name] = (DIRECTIONS[direction], int(row[2]))
        return ports
    raise PortError(f"{path}: section {title!r} has no table with the columns Port, Dir and Width")


def netlist_ports(path, module):
    """{port: (direction, width)} of one module of a structural netlist."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise PortError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",")]
    end = text.find("\nendmodule", match.end())
    if end < 0:
        raise PortError(f"{path}: module {module} has no end")
    ports = {}
    for number, line in enumerate(text[match.end():end].split("\n"), text.count("\n", 0, match.end()) + 1):
        if not re.match(r"^\s*(input|output|inout)\b", line):
            continue
        declaration = DECLARATION.match(line)
        if not declaration:
            raise PortError(f"{path}:{number}: unparsed declaration {line.strip()!r}")
        direction, msb, lsb, names = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in (name.strip() for name in names.split(",")):
            ports[name] = (direction, width)
    if sorted(header) != sorted(ports):
        raise PortError(f"{path}: the header of {module} lists {sorted(set(header) ^ set(ports))} apart from "
                        f"the declarations")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--interface", required=True, help="the interface document")
    parser.add_argument("--section", required=True, help="its section with the module's port table")
    parser.add_argument("--config", required=True, help="the sign-off configuration, for inserted ports")
    args = parser.parse_args()

    try:
        listed = interface_ports(args.interface, args.section)
        found = netlist_ports(args.netlist, args.module)
        with open(args.config, "rb") as stream:
            inserted = [pattern for entry in tomllib.load(stream).get("inserted", []) for pattern in entry.get("ports", [])]
    except (OSError, PortError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL netlist ports: {error}")
        sys.exit(1)

    problems = []
    for name, (direction, width) in sorted(listed.items()):
        if name not in found:
            problems.append(f"{name}: in the interface, not in the netlist")
        elif found[name] != (direction, width):
            problems.append(f"{name}: {direction} of width {width} in the interface, "
                            f"{found[name][0]} of width {found[name][1]} in the netlist")
    extra = sorted(set(found) - set(listed))
    allowed = [name for name in extra if any(fnmatch.fnmatchcase(name, pattern) for pattern in inserted)]
    for name in extra:
        if name not in allowed:
            problems.append(f"{name}: in the netlist, not in the interface")

    print(f"netlist ports: {args.module} in {args.netlist} against section {args.section!r} of {args.interface}")
    print(f"  {len(listed)} ports listed, {len(found)} in the netlist, "
          f"{len(allowed)} more inserted by the layout ({', '.join(allowed) or 'none'})")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL netlist ports of {args.module}: {len(problems)} problems")
        sys.exit(1)
    print(f"PASS netlist ports of {args.module}")


if __name__ == "__main__":
    main()
