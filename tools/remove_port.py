#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port of its top module turned into a wire."""
import re
import sys


def remove_port(text, top, port):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_port: no module {top}")
    ports = [name.strip() for name in match.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {top} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    end = text.find("endmodule", match.start())
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body = text[match.start():end]
    body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {top}")
    return text[:match.start()] + body + text[end:]


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: remove_port.py NETLIST TOP PORT OUTPUT")
    source, top, port, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write(remove_port(text, top, port))
