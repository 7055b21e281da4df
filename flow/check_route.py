#!/usr/bin/env python3
"""Fails on a router DRC violation, an antenna violation, negative routed setup slack or routed hold slack
below the hold margin that the ECO keeps (flow/common/setup.tcl), where signoff/pending does not list it."""
import re
import sys
from pathlib import Path

level = sys.argv[1]
build = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("build") / level
pending_file = Path("signoff/pending")

pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])


def listed(check):
    return any(key in pending for key in (f"{level}:{check}", f"*:{check}"))


def read(path):
    if not path.is_file():
        sys.exit(f"route check: {level}: missing {path}")
    return path.read_text()


setup_tcl = Path("flow/common/setup.tcl")
margin_match = re.search(r"^set eco_hold_margin (\S+)$", setup_tcl.read_text(), re.M) if setup_tcl.is_file() else None
if not margin_match:
    sys.exit(f"route check: {level}: no eco_hold_margin in {setup_tcl}")
hold_margin = float(margin_match.group(1))

misses = []

drc = read(build / "reports" / "final_drc.rpt")
violations = len(re.findall(r"^violation type:", drc, re.M))
print(f"route check: {level}: {violations} router DRC violations")
if violations and not listed("routing"):
    misses.append(f"{violations} router DRC violations")

log = read(build / "run_final.log")
found = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
if not found:
    sys.exit(f"route check: {level}: no antenna count in {build / 'run_final.log'}")
antennas = int(found[-1])
print(f"route check: {level}: {antennas} nets with antenna violations")
if antennas and not listed("antenna"):
    misses.append(f"{antennas} antenna violations")

slack = read(build / "reports" / "final_slack.rpt")
for kind in ("max", "min"):
    match = re.search(rf"worst slack {kind} (\S+)", slack)
    if not match:
        sys.exit(f"route check: {level}: no {kind} slack in final_slack.rpt")
    value = float(match.group(1))
    limit = hold_margin if kind == "min" else 0.0
    print(f"route check: {level}: worst {kind} slack {value:.3f} ns (limit {limit:.3f} ns)")
    if value < limit and not listed("slack"):
        misses.append(f"{kind} slack {value:.3f} ns below {limit:.3f} ns")

if misses:
    sys.exit(f"route check: {level}: FAIL, not in signoff/pending: {', '.join(misses)}")
print(f"route check: {level}: PASS")
