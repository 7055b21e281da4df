import argparse
import csv
import os
import sys

LEVELS = ("top", "u_part0", "u_part1", "u_part2", "u_part3")


def fail(message):
    print(f"FAIL flat clock: {message}")
    sys.exit(1)


def level_of(pin):
    head, _, _ = pin.partition("/")
    return head if head.startswith("u_part") and "/" in pin else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="holds arrivals.tsv and result.txt of the session")
    parser.add_argument("--insertion", type=float, required=True, help="ns, most arrival at any clock pin")
    parser.add_argument("--skew", type=float, required=True, help="ns, spread of arrivals over the flip-flops")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.folder, "result.txt")) as stream:
            result = dict(line.split() for line in stream if line.strip())
        with open(os.path.join(args.folder, "arrivals.tsv")) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(f"cannot read the session's output: {error}")

    problems = []
    if result.get("unannotated") != "0":
        problems.append(f"{result.get('unannotated')} switching drivers have no parasitics")

    # A pin's arrival is taken midway between early and late, as the sign-off command takes it, so the
    # derates do not widen the skew.
    groups = {}
    for row in rows:
        try:
            arrival = (float(row["early_ns"]) + float(row["late_ns"])) / 2
        except (TypeError, ValueError):
            problems.append(f"{row['pin']}: no arrival of the rising clk edge")
            continue
        kind = "sram" if row["memory"] == "1" else "flip-flop"
        groups.setdefault((level_of(row["pin"]), kind), []).append((arrival, row["pin"]))
    for level in LEVELS:
        if (level, "flip-flop") not in groups:
            problems.append(f"clk reaches no flip-flop in {level}")

    print(f"flat clock: clk from its port, {result.get('mode')} mode, {result.get('corner')} corner, arrivals in ns")
    print(f"  {'level':<10}{'kind':<11}{'pins':>7}{'min':>9}{'max':>9}  latest pin")
    for (level, kind), values in sorted(groups.items()):
        first, last = min(values), max(values)
        print(f"  {level:<10}{kind:<11}{len(values):>7}{first[0]:>9.3f}{last[0]:>9.3f}  {last[1]}")

    every = [value for values in groups.values() for value in values]
    flops = [value for (_, kind), values in groups.items() if kind == "flip-flop" for value in values]
    if every and flops:
        insertion = max(every)
        skew = max(flops)[0] - min(flops)[0]
        print(f"  insertion {insertion[0]:.3f} ns at {insertion[1]} (limit {args.insertion:g})")
        print(f"  skew {skew:.3f} ns over {len(flops)} flip-flops, {min(flops)[1]} to {max(flops)[1]} (limit {args.skew:g})")
        if insertion[0] > args.insertion:
            problems.append(f"insertion {insertion[0]:.3f} ns over {args.insertion:g}")
        if skew > args.skew:
            problems.append(f"skew {skew:.3f} ns over {args.skew:g}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL flat clock: {len(problems)} problems")
        sys.exit(1)
    print("PASS flat clock")


if __name__ == "__main__":
    main()
