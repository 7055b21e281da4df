#!/usr/bin/env python3
"""usage: scan_chains.py NETLIST TOP [PARTITION_NETLIST] > lengths.f

Traces every scan chain of TOP from scan_in[c] to scan_out[c] and prints its length in flops as a
plusarg (+length<c>=N). A chain through a partition instance takes the length traced in the
partition's netlist.
"""

import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_(dfrbpq?|dlhq|dlhrq?|dllrq?|sdfbbp)_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
PARTITION = "corr_partition"


def bits(name, widths):
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    token = re.sub(r"\s+\[", "[", token)
    return token


def split_expression(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char in "{"
            depth -= char in "}"
            current += char
        parts.append(current)
        result = []
        for part in parts:
            result.extend(split_expression(part, widths))
        return result
    if re.match(r"\d+'[bhd]", text):
        return ["const"]
    name = net_name(text)
    selected = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if selected:
        return bits(selected.group(1), {selected.group(1): (int(selected.group(2)), int(selected.group(3)))})
    if name.endswith("]") and "[" in name:
        return [name]
    return bits(name, widths)


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(rf"\bmodule\s+{top}\b", text)
        if not start:
            sys.exit(f"scan: no module {top} in {path}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.widths = {}
        self.instances = []
        self.alias = {}
        self.sinks = {}
        self.pins_of = {}

        for statement in self.statements(body):
            declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    if declaration.group(2):
                        self.widths[net_name(name)] = (int(declaration.group(3)), int(declaration.group(4)))
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                left = split_expression(assignment.group(1), self.widths)
                right = split_expression(assignment.group(2), self.widths)
                for target, source in zip(left, right):
                    self.alias.setdefault(source, []).append(target)
                continue
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) != "module":
                master = instance.group(1)
                name = net_name(instance.group(2))
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    pins[pin] = split_expression(expression, self.widths)
                self.instances.append((master, name, pins))

        for master, name, pins in self.instances:
            self.pins_of[name] = pins
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.sinks.setdefault(net, []).append((master, name, pin, index))

    @staticmethod
    def statements(body):
        body = re.sub(r"//[^\n]*", "", body)
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        current = ""
        escaped = False
        for char in body:
            if escaped:
                current += char
                escaped = not char.isspace()
                continue
            if char == "\\":
                escaped = True
                current += char
                continue
            if char == ";":
                yield current.strip()
                current = ""
                continue
            current += char

    # spare flip-flops (spare_*) stay off the chains with their scan pins tied
    def scan_flops(self):
        return [name for master, name, pins in self.instances
                if SCAN_FLOP.match(master) and not name.startswith("spare_")]

    def spare_flops(self):
        return [name for master, name, pins in self.instances
                if SCAN_FLOP.match(master) and name.startswith("spare_")]

    # registers and latches that no chain can reach
    def plain_flops(self):
        return [name for master, name, pins in self.instances
                if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master)]

    def next_stops(self, net, seen_nets=None):
        """Scan data pins, partition scan inputs and scan outputs reached from net through buffers.

        The placer rebuffers some nets with inverter pairs, so a stop behind an odd number of
        inverters is marked as inverted and one behind an even number is not."""
        if seen_nets is None:
            seen_nets = set()
        if net in seen_nets:
            return []
        seen_nets.add(net)
        stops = []
        for target in self.alias.get(net, []):
            stops.extend(self.next_stops(target, seen_nets))
        if re.match(r"scan_out\[\d+\]$", net):
            stops.append(("port", net))
        for master, name, pin, index in self.sinks.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", name))
            elif BUFFER.match(master) and pin == "A":
                output = self.pin_net(name, "X")
                if output:
                    stops.extend(self.next_stops(output, seen_nets))
            elif master == PARTITION and pin == "scan_in":
                width = len(self.pin_nets(name, "scan_in"))
                stops.append(("partition", name, width - 1 - index))
            elif master.startswith("sg13g2_inv") and pin == "A":
                output = self.pin_net(name, "Y")
                for stop in self.next_stops(output, seen_nets):
                    if stop[0] == "inverted":
                        stops.append(stop[1:])
                    else:
                        stops.append(("inverted",) + stop)
        return stops

    def pin_nets(self, instance, pin):
        return self.pins_of.get(instance, {}).get(pin, [])

    def pin_net(self, instance, pin):
        nets = self.pin_nets(instance, pin)
        return nets[0] if nets else None


def trace(netlist, chain, partition_lengths, on_chain):
    net = f"scan_in[{chain}]"
    length = 0
    while True:
        stops = netlist.next_stops(net)
        if len(stops) != 1:
            described = ", ".join(" ".join(map(str, stop)) for stop in stops) or "nothing"
            sys.exit(f"scan: chain {chain} after {length} flops reaches {described}")
        stop = stops[0]
        if stop[0] == "inverted":
            sys.exit(f"scan: chain {chain} after {length} flops passes an inverter to {' '.join(map(str, stop[1:]))}")
        if stop[0] == "port":
            if stop[1] != f"scan_out[{chain}]":
                sys.exit(f"scan: chain {chain} ends at {stop[1]}")
            return length
        if stop[0] == "flop":
            if stop[1] in on_chain:
                sys.exit(f"scan: chain {chain} meets {stop[1]} a second time")
            on_chain.add(stop[1])
            length += 1
            net = netlist.pin_net(stop[1], "Q")
            if net is None:
                sys.exit(f"scan: chain {chain} ends at {stop[1]}, whose Q is open")
            continue
        instance, sub_chain = stop[1], stop[2]
        if partition_lengths is None:
            sys.exit(f"scan: chain {chain} enters {instance}, but no partition netlist was given")
        length += partition_lengths[sub_chain]
        outputs = netlist.pin_nets(instance, "scan_out")
        net = outputs[len(outputs) - 1 - sub_chain]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    path, top = sys.argv[1], sys.argv[2]

    partition_lengths = None
    if len(sys.argv) == 4:
        partition = Netlist(sys.argv[3], PARTITION)
        on_chain = set()
        count = len(bits("scan_in", partition.widths))
        partition_lengths = [trace(partition, c, None, on_chain) for c in range(count)]
        missing = len(partition.scan_flops()) - len(on_chain)
        print(f"scan: {PARTITION} has {len(partition.spare_flops())} spare flops off the chains", file=sys.stderr)
        if missing or partition.plain_flops():
            sys.exit(f"scan: {PARTITION} has {missing} scan flops and {len(partition.plain_flops())} plain flops "
                     "on no chain")

    netlist = Netlist(path, top)
    on_chain = set()
    for chain in range(len(bits("scan_in", netlist.widths))):
        print(f"+length{chain}={trace(netlist, chain, partition_lengths, on_chain)}")
    missing = len(netlist.scan_flops()) - len(on_chain)
    print(f"scan: {top} has {len(netlist.spare_flops())} spare flops off the chains", file=sys.stderr)
    if missing or netlist.plain_flops():
        sys.exit(f"scan: {top} has {missing} scan flops and {len(netlist.plain_flops())} plain flops on no chain")


if __name__ == "__main__":
    main()
