import argparse
import math
import os
import sys

FIELDS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated")


def read(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"unparsed line {line.rstrip()!r}")
            values[words[0]] = words[1]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="holds MODE_CORNER/result.txt of each session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    print(f"flat timing: {args.folder}, slacks in ns")
    print(f"  {'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}")
    problems = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.folder, f"{mode}_{corner}", "result.txt")
            label = f"{mode}/{corner}"
            try:
                values = read(path)
                numbers = {field: float(values[field]) for field in FIELDS}
            except (OSError, KeyError, ValueError) as error:
                problems.append(f"{label}: no result ({error})")
                continue
            if values.get("mode") != mode or values.get("corner") != corner:
                problems.append(f"{label}: {path} is of {values.get('mode')}/{values.get('corner')}")
                continue
            print(f"  {mode:<7}{corner:<8}" + "".join(f"{numbers[field]:>11.3f}" for field in FIELDS[:4]))
            for side in ("setup", "hold"):
                slack = numbers[f"{side}_wns"]
                if not math.isfinite(slack):
                    problems.append(f"{label}: no {side} path was timed")
                elif slack < 0:
                    problems.append(f"{label}: {side} slack {slack:.3f} ns, total {numbers[f'{side}_tns']:.3f} ns")
            if numbers["unannotated"]:
                problems.append(f"{label}: {int(numbers['unannotated'])} switching drivers have no parasitics")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL flat timing: {len(problems)} problems")
        sys.exit(1)
    print("PASS flat timing")


if __name__ == "__main__":
    main()
