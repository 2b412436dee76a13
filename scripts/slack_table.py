#!/usr/bin/env python3
"""Worst setup, hold, recovery and removal slack per mode and corner of two sign-off runs, as a table."""
# Usage: scripts/slack_table.py BEFORE_NAME BEFORE_REPORT AFTER_NAME AFTER_REPORT (report.json of each run)
import json
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold", "recovery", "removal")


def fail(message):
    sys.exit(f"SLACK TABLE FAIL: {message}")


def slacks(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    report = json.loads(path.read_text())
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        fail(f"{path} has no slack items")
    found = {}
    for item in items:
        kind, _, rest = item["name"].partition("/")
        if kind not in KINDS:
            continue
        value = re.match(r"(-?[\d.]+) ns", item["text"])
        if value is None:
            fail(f"unread slack item in {path}: {item['name']} {item['text']}")
        found[(kind, rest)] = (float(value.group(1)), item["text"].split(", ", 1)[-1])
    return found


if len(sys.argv) != 5:
    fail("give BEFORE_NAME BEFORE_REPORT AFTER_NAME AFTER_REPORT")
before_name, before_path, after_name, after_path = sys.argv[1:]
before = slacks(before_path)
after = slacks(after_path)
if sorted(before) != sorted(after):
    fail(f"the runs time different checks: {sorted(set(before) ^ set(after))[:4]}")

width = 40
print(f"{'check':<{width}} {before_name:>12} {after_name:>12} {'change':>9}")
print(f"{'=' * width} {'=' * 12} {'=' * 12} {'=' * 9}")
moved = []
for key in sorted(before, key=lambda key: (key[1].split('/')[0], KINDS.index(key[0]), key[1])):
    kind, where = key
    change = after[key][0] - before[key][0]
    print(f"{kind + '/' + where:<{width}} {before[key][0]:>12.4f} {after[key][0]:>12.4f} {change:>+9.4f}")
    if abs(change) > 0.010:
        moved.append((kind, where, before[key][1], after[key][1]))
print()
print(f"Changes over 10 ps: {len(moved)}")
for kind, where, old_path, new_path in moved:
    print(f"  {kind}/{where}: before {old_path}; after {new_path}")
