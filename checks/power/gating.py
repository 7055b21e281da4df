#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate, over the top and its four partitions."""

import argparse
import collections
import re
import sys

from netlist import NetlistError, read_liberty, read_verilog


class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            master = cells.get(instance.master)
            block = blocks.get(instance.master)
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(nets):
                    if master is not None:
                        output = pin in master.outputs
                    elif block is not None:
                        output = pin in block.outputs or f"{pin}[{len(nets) - 1 - bit}]" in block.outputs
                    else:
                        output = None
                    if output:
                        if net in self.drivers and net != "const":
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    elif output is None:
                        self.loads[net].append(instance)

    # where the clock of a pin comes from: ("gate", instance), ("port", name), ("tied", instance) for a
    # spare flop, or ("other", master)
    def clock_source(self, net):
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{self.module.name}: clock net {net} loops")
            seen.add(net)
            if net in self.module.inputs:
                return "port", net
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net not in self.drivers:
                unknown = self.loads.get(net)
                if unknown:
                    return "other", unknown[0].master
                raise NetlistError(f"{self.module.name}: clock net {net} has no driver")
            instance, pin = self.drivers[net]
            master = self.cells.get(instance.master)
            if master is None:
                return "other", instance.master
            if master.is_clock_gate:
                return "gate", instance.name
            if master.is_tie:
                return "tied", instance.name
            if master.is_buffer or master.is_inverter:
                net = instance.pins[master.inputs[0]][0]
                continue
            return "other", instance.master

    def flops(self):
        for instance in self.module.instances:
            master = self.cells.get(instance.master)
            if master is not None and master.is_flop:
                nets = instance.pins.get(master.clock_pin)
                if not nets:
                    raise NetlistError(f"{self.module.name}: {instance.name} has no clock")
                yield instance, self.clock_source(nets[0])

    def latches(self):
        return sum(1 for instance in self.module.instances
                   if instance.master in self.cells and self.cells[instance.master].is_latch)


def group_of(name):
    return re.sub(r"\[\d+\]|\$.*", "", name.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the top, with the partition as a black box")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top-module", default="morwell_det")
    parser.add_argument("--partition-module", default="corr_partition")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        cells = read_liberty(args.liberty)
        partition_modules = read_verilog(args.partition)
        top_modules = read_verilog(args.top)
        partition = Level(partition_modules[args.partition_module], cells, {})
        top = Level(top_modules[args.top_module], cells, {args.partition_module: partition.module})

        # partition flops, by the partition port that clocks them
        partition_counts = collections.Counter()
        partition_groups = collections.defaultdict(collections.Counter)
        partition_tied = 0
        for instance, (kind, source) in partition.flops():
            if kind == "tied":
                partition_tied += 1
                continue
            key = source if kind == "port" else kind
            partition_counts[key] += 1
            if kind != "gate":
                partition_groups[key][f"{group_of(instance.name)} ({kind} {source})"] += 1

        # the top's own flops, and what clocks each partition instance
        top_flops = 0
        top_gated = 0
        top_tied = 0
        top_ungated = collections.Counter()
        partition_ungated = collections.Counter()
        for instance, (kind, source) in top.flops():
            if kind == "tied":
                top_tied += 1
                continue
            top_flops += 1
            if kind == "gate":
                top_gated += 1
            else:
                top_ungated[f"{group_of(instance.name)} ({kind} {source})"] += 1
        placements = [instance for instance in top.module.instances if instance.master == args.partition_module]
        if not placements:
            raise NetlistError(f"{args.top_module} has no instance of {args.partition_module}")
        if partition_counts["other"]:
            raise NetlistError(f"{args.partition_module}: {partition_counts['other']} flops clocked by neither a gate "
                               "nor a port: " + ", ".join(partition_groups["other"]))
        partition_flops = sum(partition_counts.values())
        gated_flops = top_gated
        lines.append(f"top {args.top}")
        lines.append(f"partition {args.partition}")
        lines.append(f"{args.partition_module} flops {partition_flops}, behind a gate of its own "
                     f"{partition_counts['gate']}, clocked straight from its ports: "
                     + ", ".join(f"{port} {count}" for port, count in sorted(partition_counts.items())
                                 if port not in ("gate", "other"))
                     + f", other {partition_counts['other']}")
        for placement in placements:
            gated_here = partition_counts["gate"]
            sources = []
            for port in sorted(set(partition_counts) - {"gate", "other"}):
                nets = placement.pins.get(port)
                if not nets:
                    raise NetlistError(f"{placement.name}: port {port} is not connected")
                kind, source = top.clock_source(nets[0])
                sources.append(f"{port} from {kind} {source}")
                if kind == "gate":
                    gated_here += partition_counts[port]
                else:
                    for group, count in partition_groups[port].items():
                        partition_ungated[f"{placement.name}.{group}"] += count
            gated_flops += gated_here
            lines.append(f"  {placement.name}: {gated_here} of {partition_flops} behind a gate ({'; '.join(sources)})")
        lines.append(f"{args.top_module} own flops {top_flops}, behind a gate {top_gated}")
        latches = top.latches() + len(placements) * partition.latches()
        total_flops = top_flops + len(placements) * partition_flops
        spare_flops = top_tied + len(placements) * partition_tied
        lines.append(f"spare flops with a tied clock (not counted) {spare_flops}: {args.top_module} {top_tied}, "
                     f"{args.partition_module} {partition_tied} each")
    except (NetlistError, OSError, KeyError) as error:
        print(f"gating: {error}", file=sys.stderr)
        return 2

    share = 100.0 * gated_flops / total_flops if total_flops else 0.0
    share_with_spares = 100.0 * gated_flops / (total_flops + spare_flops) if total_flops else 0.0
    verdict = "PASS" if total_flops and min(share, share_with_spares) >= args.min_pct else "FAIL"
    if top_ungated or partition_ungated:
        lines.append("ungated flops by group:")
        for group, count in top_ungated.most_common():
            lines.append(f"  {args.top_module} {group}: {count}")
        for group, count in partition_ungated.most_common():
            lines.append(f"  {args.partition_module} {group}: {count}")
    lines.append(f"latches (not counted) {latches}")
    lines.append(f"flops {total_flops}, behind a clock gate {gated_flops}")
    lines.append(f"gated_share_pct {share:.2f}")
    lines.append(f"gated_share_spares_ungated_pct {share_with_spares:.2f} (the spare flops counted as not gated)")
    lines.append(f"minimum_pct {args.min_pct:.1f}")
    lines.append(f"{verdict} clock gating")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
