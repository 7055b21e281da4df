import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat"))
from timing_summary import read  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="worst slacks of each level without and with the fill's capacitance")
    parser.add_argument("folder", help="holds LEVEL_MODE_CORNER_RC/result.txt of each session")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    print(f"timing with fill: {args.folder}, worst slacks in ns")
    print(f"  {'level':<16}{'mode':<7}{'corner':<8}{'setup':>9}{'with fill':>11}{'change':>9}"
          f"{'hold':>9}{'with fill':>11}{'change':>9}")
    problems = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                label = f"{level}/{mode}/{corner}"
                slacks = {}
                for rc in ("final", "fill"):
                    path = os.path.join(args.folder, f"{level}_{mode}_{corner}_{rc}", "result.txt")
                    try:
                        values = read(path)
                        expected = {"level": level, "mode": mode, "corner": corner, "rc": rc}
                        if any(values.get(key) != value for key, value in expected.items()):
                            raise ValueError(f"{path} is of another session")
                        slacks[rc] = (float(values["setup_wns"]), float(values["hold_wns"]))
                    except (OSError, KeyError, ValueError) as error:
                        problems.append(f"{label} {rc}: no result ({error})")
                if len(slacks) != 2:
                    continue
                (setup, hold), (fill_setup, fill_hold) = slacks["final"], slacks["fill"]
                print(f"  {level:<16}{mode:<7}{corner:<8}{setup:>9.3f}{fill_setup:>11.3f}{fill_setup - setup:>+9.3f}"
                      f"{hold:>9.3f}{fill_hold:>11.3f}{fill_hold - hold:>+9.3f}")
                for side, slack in (("setup", fill_setup), ("hold", fill_hold)):
                    if not math.isfinite(slack):
                        problems.append(f"{label}: no {side} path was timed")
                    elif slack < 0:
                        problems.append(f"{label}: {side} slack {slack:.3f} ns with fill")
    for problem in problems:
        print(f"FAIL {problem}")
    print("PASS timing with fill" if not problems else "FAIL timing with fill")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
