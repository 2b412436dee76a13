#!/usr/bin/env python3
"""Stops the ECO where the final stage's timing on extracted wires shows a setup or hold miss."""
import re
import sys

log = open(sys.argv[1]).read()
found = {}
for kind in ("max", "min"):
    values = re.findall(rf"^worst slack {kind} (\S+)$", log, flags=re.M)
    if len(values) != 1:
        sys.exit(f"ECO SLACK FAIL: {len(values)} lines 'worst slack {kind}' in {sys.argv[1]}, one expected")
    try:
        found[kind] = float(values[0])
    except ValueError:
        sys.exit(f"ECO SLACK FAIL: unreadable worst slack {kind}: {values[0]}")
print(f"ECO slack: setup {found['max']:+.3f} ns, hold {found['min']:+.3f} ns")
if found["max"] < 0 or found["min"] < 0:
    sys.exit("ECO SLACK FAIL: the ECO's routed edits miss timing, so they need a repair round")
print("ECO SLACK PASS")
