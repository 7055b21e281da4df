"""Reads the report of the strict antenna deck: fails on any violation, or on a report without the
deck's rule categories."""
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: strict_report.py REPORT.lyrdb")
root = ElementTree.parse(sys.argv[1]).getroot()
categories = [category.findtext("name") for category in root.iter("category")]
rules = [name for name in categories if name and name.startswith("Ant.")]
if not rules:
    sys.exit(f"FAIL antenna: {sys.argv[1]} names no antenna rule, so the deck did not run")
counts = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"antenna: {rule} {count} violations")
total = sum(counts.values())
print(f"antenna: {len(rules)} rules run, {total} violations")
if total:
    sys.exit(f"FAIL antenna: {total} violations")
print("PASS antenna")
