#!/usr/bin/env python3
"""usage: xprop_domains.py NETLIST TOP PARTITION_NETLIST OUTPUT_DIR

Sorts every flop, clock gate latch and memory macro of TOP and of its partition instances by the clock
port that its clock comes from (clk, hclk or tck). For each domain, and for none, it writes
OUTPUT_DIR/DOMAIN/xprop_start.svh with the tasks that the four-state reset check calls to set up its
start state: make_unknown(LEVEL) sets every flop and latch of the domain to X by moving its model's
notifier to LEVEL, randomize_memories() fills the macros and their read registers with random words,
and make_reads_unknown() sets the read registers to X.

The domains are written apart because a reference to a cell's notifier slows the simulation of that
cell, so a run refers only to the cells that it makes unknown.
"""

import os
import re
import sys

from scan_chains import PARTITION, Netlist

CLOCK_PORTS = ("clk", "hclk", "tck")
SEQUENTIAL = re.compile(r"sg13g2_(sdfrbpq?|dfrbpq?|sdfbbp|dlhq|dlhrq?|dllrq?|slgcp)_\d+$")
MACRO = re.compile(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
THROUGH = {
    re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$"): ["A"],
    re.compile(r"sg13g2_slgcp_\d+$"): ["CLK"],
    re.compile(r"sg13g2_mux2_\d+$"): ["A0", "A1"],
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# read registers and arrays of the kit's functional memory models
MEMORY_MODELS = {
    "1P": ("i_SRAM_1P_behavioral_bm_bist", "memory", ["dr_r"]),
    "2P": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ["dr_a_r", "dr_b_r"]),
}


class ClockTracer:
    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.ports = ports
        self.driver = {}
        self.source = {}
        self.domain_of_net = {}
        for master, name, pins in netlist.instances:
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        self.driver[net] = (master, name)
        for source, targets in netlist.alias.items():
            for target in targets:
                self.source[target] = source

    def domain(self, net, path=()):
        if net in self.domain_of_net:
            return self.domain_of_net[net]
        if net in path:
            sys.exit(f"xprop: clock loop through {net}")
        path = path + (net,)
        if net in self.ports:
            found = self.ports[net]
        elif net in self.source:
            found = self.domain(self.source[net], path)
        elif net in self.driver:
            master, name = self.driver[net]
            inputs = next((pins for pattern, pins in THROUGH.items() if pattern.match(master)), None)
            if TIE.match(master):
                found = "tied"
            elif inputs is None:
                sys.exit(f"xprop: clock net {net} is driven by {master} {name}")
            else:
                domains = {self.domain(self.netlist.pin_net(name, pin), path) for pin in inputs}
                if len(domains) != 1:
                    sys.exit(f"xprop: {master} {name} mixes the clocks {', '.join(sorted(domains))}")
                found = domains.pop()
        else:
            sys.exit(f"xprop: clock net {net} has no driver")
        self.domain_of_net[net] = found
        return found


def clock_pins(master):
    if MACRO.match(master):
        return ["A_CLK", "B_CLK"] if MACRO.match(master).group(1) == "2P" else ["A_CLK"]
    if master.startswith("sg13g2_dl"):
        return ["GATE", "GATE_N"]
    return ["CLK"]


# Spare flip-flops and clock gates have their clock on a tie cell and belong to no domain; they are
# held in reset or closed, so they are left out.
def classify(netlist, ports):
    tracer = ClockTracer(netlist, ports)
    cells = []
    tied = 0
    for master, name, pins in netlist.instances:
        if not (SEQUENTIAL.match(master) or MACRO.match(master)):
            continue
        domains = {tracer.domain(pins[pin][0]) for pin in clock_pins(master) if pin in pins}
        if domains == {"tied"}:
            tied += 1
            continue
        if len(domains) != 1 or "tied" in domains:
            sys.exit(f"xprop: {master} {name} has the clocks {', '.join(sorted(domains)) or 'none'}")
        cells.append((master, name, domains.pop()))
    print(f"xprop: {tied} cells with a tied clock left out")
    return cells


def reference(scope, name):
    return f"{scope}.\\{name} " if not re.match(r"[A-Za-z_]\w*$", name) else f"{scope}.{name}"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, top, partition_path, output = sys.argv[1:]

    netlist = Netlist(path, top)
    partition = Netlist(partition_path, PARTITION)
    top_cells = classify(netlist, {port: port for port in CLOCK_PORTS})
    partition_cells = classify(partition, {"clk": "clk"})

    # every partition sees only the core clock, gated at the top
    tracer = ClockTracer(netlist, {port: port for port in CLOCK_PORTS})
    placed = []
    for master, name, pins in netlist.instances:
        if master == PARTITION:
            domain = tracer.domain(pins["clk"][0])
            if domain != "clk":
                sys.exit(f"xprop: partition {name} is clocked from {domain}")
            placed.append(name)
    if not placed:
        sys.exit(f"xprop: no {PARTITION} instance in {top}")

    cells = [(master, reference("dut", name), domain) for master, name, domain in top_cells]
    for instance in placed:
        scope = reference("dut", instance)
        cells.extend((master, reference(scope, name), domain) for master, name, domain in partition_cells)

    memories = []
    unknown_reads = []
    for master, name, domain in cells:
        match = MACRO.match(master)
        if not match:
            continue
        ports, depth, width = match.group(1), int(match.group(2)), int(match.group(3))
        model, array, registers = MEMORY_MODELS[ports]
        word = "$urandom" if width == 32 else "{" + ", ".join(["$urandom"] * (width // 32)) + "}"
        scope = f"{name}.{model}"
        memories.append(f"  for (int address = 0; address < {depth}; address++) begin")
        memories.append(f"    {scope}.{array}[address] = {word};")
        memories.append("  end")
        memories.extend(f"  {scope}.{register} = {word};" for register in registers)
        unknown_reads.extend(f"  {scope}.{register} = 'x;" for register in registers)

    for domain in CLOCK_PORTS + ("none",):
        unknown = [name for master, name, cell_domain in cells if cell_domain == domain and not MACRO.match(master)]
        os.makedirs(os.path.join(output, domain), exist_ok=True)
        with open(os.path.join(output, domain, "xprop_start.svh"), "w") as out:
            out.write(f"// generated by checks/gatesim/xprop_domains.py from {path} and {partition_path}\n\n")
            out.write(f"localparam string UNKNOWN_DOMAIN = \"{domain}\";\n")
            out.write(f"localparam int UNKNOWN_CELLS = {len(unknown)};\n\n")
            out.write("task automatic make_unknown(logic level);\n")
            out.writelines(f"  {name}.notifier = level;\n" for name in unknown)
            out.write("endtask\n\n")
            out.write("task automatic randomize_memories();\n")
            out.writelines(line + "\n" for line in memories)
            out.write("endtask\n\n")
            out.write("task automatic make_reads_unknown();\n")
            out.writelines(line + "\n" for line in unknown_reads)
            out.write("endtask\n")
        print(f"xprop: {len(unknown)} flops and latches in {domain}")


if __name__ == "__main__":
    main()
