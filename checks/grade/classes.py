"""Path classes of a grade's timing: the worst slack and the endpoints under each limit, by class."""
import argparse
import pathlib
import re
import sys

MACRO = re.compile(r"RM_IHPSG13_")
GATE = re.compile(r"sg13g2_(s?lgcp|lgcp)")
TOKEN = re.compile(r"\{([^}]*)\}|(\S+)")
PARTITIONS = ("u_part0/", "u_part1/", "u_part2/", "u_part3/")


def side(name, cell):
    """which level holds a pin in a flat analysis"""
    if cell == "port":
        return "port"
    return "partition" if name.startswith(PARTITIONS) else "top"


def classify(level, start, start_cell, end, end_cell):
    if MACRO.match(start_cell) or MACRO.match(end_cell):
        if MACRO.match(start_cell):
            return "macro read"
        return "macro input"
    if GATE.match(end_cell):
        return "gate enable"
    if start_cell == "port" or end_cell == "port":
        return "port"
    if level == "flat":
        if side(start, start_cell) != side(end, end_cell):
            return "crossing"
        return side(end, end_cell) + " logic"
    if start_cell == "corr_partition" or end_cell == "corr_partition":
        return "crossing"
    return "logic"


def flat_prefix(level, start, end):
    if level != "flat":
        return ""
    return "partition " if end.startswith(PARTITIONS) or start.startswith(PARTITIONS) else "top "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=0.0, help="the margin: endpoints under it are counted")
    parser.add_argument("--sessions", nargs="+", required=True, help="every session that must have run")
    args = parser.parse_args()
    sessions = [args.folder / name for name in args.sessions]
    status = 0
    misses = []
    print(f"{'session':32} {'check':6} {'class':24} {'worst':>8} {'under 0':>8} {'under ' + str(args.limit):>10}")
    for session in sessions:
        paths = session / "paths.txt"
        if not paths.exists():
            print(f"FAIL {session.name}: no paths.txt, the session stopped")
            status = 1
            continue
        level = session.name.split("_")[0]
        level = "flat" if level == "flat" else "level"
        classes = {}
        wns = {}
        for line in paths.read_text().splitlines():
            words = [braced or bare for braced, bare in TOKEN.findall(line)]
            if words[0] in ("setup_wns", "hold_wns"):
                wns[words[0]] = float(words[1])
                continue
            if words[0] != "path" or len(words) != 7:
                print(f"FAIL {session.name}: unparsed line: {line}")
                status = 1
                continue
            _, delay, slack, start, start_cell, end, end_cell = words
            check = "setup" if delay == "max" else "hold"
            name = classify(level, start, start_cell, end, end_cell)
            if level == "flat" and name in ("macro read", "macro input", "gate enable"):
                name = flat_prefix(level, start, end) + name
            entry = classes.setdefault((check, name), [0.0 + float(slack), 0, 0])
            entry[0] = min(entry[0], float(slack))
            entry[1] += float(slack) < 0
            entry[2] += float(slack) < args.limit
        if set(wns) != {"setup_wns", "hold_wns"}:
            print(f"FAIL {session.name}: no worst slack lines")
            status = 1
        for check in ("setup", "hold"):
            worst = wns.get(check + "_wns", float("nan"))
            print(f"{session.name:32} {check:6} {'(worst)':24} {worst:8.3f}")
            if not worst >= 0.0:
                print(f"FAIL {session.name}: {check} slack {worst:.3f} ns")
                status = 1
            elif check == "setup" and session.name.endswith("_slow") and worst < args.limit:
                misses.append(f"{session.name} setup {worst:.3f} ns")
        for (check, name), (worst, failing, under) in sorted(classes.items(), key=lambda item: (item[0][0], item[1][0])):
            print(f"{session.name:32} {check:6} {name:24} {worst:8.3f} {failing:8d} {under:10d}")
    for miss in misses:
        print(f"MARGIN below {args.limit:.3f} ns: {miss}")
    print(f"PASS timing closed in {len(sessions)} sessions" if status == 0 else "FAIL timing not closed or a session did not run")
    return status


if __name__ == "__main__":
    sys.exit(main())
