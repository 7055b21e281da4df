"""Judges a run of the loop check: it passed the bench, measured loops in all four partitions, and no loop
took more than the limit."""
import argparse
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE loop_cycles (\d+) over (\d+) loops in (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()
    if not args.log.exists():
        print(f"FAIL loop cycles: {args.log} is missing")
        return 1
    text = args.log.read_text(errors="replace")
    status = 0
    for line in text.splitlines():
        if "cancellation loop took" in line:
            print(f"FAIL loop cycles: {line.strip()}")
            status = 1
            break
    figures = [FIGURE.match(line) for line in text.splitlines()]
    figures = [match for match in figures if match]
    if len(figures) != 4:
        print(f"FAIL loop cycles: {len(figures)} partitions reported a figure, not 4 ({args.log})")
        return 1
    for match in figures:
        cycles, loops, scope = int(match.group(1)), int(match.group(2)), match.group(3)
        print(f"loop cycles: {cycles} at most over {loops} loops in {scope}")
        if loops == 0:
            print(f"FAIL loop cycles: {scope} measured no loop")
            status = 1
        if cycles > args.limit:
            print(f"FAIL loop cycles: {scope} took {cycles} cycles, more than {args.limit}")
            status = 1
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE) or "BENCH FAIL" in text:
        print(f"FAIL loop cycles: the bench did not pass ({args.log})")
        status = 1
    if status == 0:
        print(f"PASS loop cycles within {args.limit}")
    return status


if __name__ == "__main__":
    sys.exit(main())
