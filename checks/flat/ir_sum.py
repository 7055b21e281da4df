import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def fail(message):
    print(f"FAIL ir sum: {message}")
    sys.exit(1)


def drops(path):
    """The static drop of each supply net, in % of the supply, and the worst, from one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct (ir check {check.get('status')})")
    nets = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: no drop in {item['name']}: {item.get('text')!r}")
        nets[net] = float(match.group(1))
    if not nets:
        fail(f"{path} gives no drop of any supply net")
    if abs(max(nets.values()) - figure) > 1e-3 * max(figure, 1e-3):
        fail(f"{path}: the worst net ({max(nets.values())}%) is not the figure ir_drop_pct ({figure}%)")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--scale", type=float, required=True, help="power of the limit over the workload's")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, per rail, both levels")
    args = parser.parse_args()

    partition, top = drops(args.partition), drops(args.top)
    if partition.keys() != top.keys():
        fail(f"the levels have different supply nets: partition {sorted(partition)}, top {sorted(top)}")

    # A static drop is linear in the current, so the workload's drops scale to the limit's power. Each
    # level gives its worst point, and the two need not lie on one path, so their sum is an upper bound.
    print(f"ir sum: drops at the workload's power, scaled by {args.scale:g}, limit {args.limit:g}% per rail")
    print(f"  {'rail':<8}{'partition %':>13}{'top %':>10}{'sum %':>10}{'scaled %':>11}")
    over = []
    for net in sorted(partition):
        total = partition[net] + top[net]
        scaled = args.scale * total
        print(f"  {net:<8}{partition[net]:>13.4f}{top[net]:>10.4f}{total:>10.4f}{scaled:>11.4f}")
        if scaled > args.limit:
            over.append(net)
    if over:
        print(f"FAIL ir sum: over {args.limit:g}% on {', '.join(over)}")
        sys.exit(1)
    print("PASS ir sum")


if __name__ == "__main__":
    main()
