#!/usr/bin/env python3
"""Failing endpoints of scripts/endpoint_slack.tcl's report, counted by register with the worst slack."""
import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: endpoint_groups.py endpoints.txt [groups]")
ends = []
unread = 0
for line in open(sys.argv[1]):
    found = re.match(r"^(\S+)/\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
    if found:
        ends.append((float(found.group(4)), found.group(1)))
    elif re.search(r"\(VIOLATED\)", line):
        unread += 1
if unread:
    sys.exit(f"{unread} lines of the report were not read")
if not ends:
    print("no failing endpoint")
    sys.exit(0)
print(f"failing endpoints {len(ends)}, worst {min(s for s, _ in ends):.3f} ns, total {sum(s for s, _ in ends):.1f} ns")
groups = collections.defaultdict(list)
for slack, name in ends:
    groups[re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", name))].append(slack)
ordered = sorted(groups.items(), key=lambda item: min(item[1]))
for name, slacks in ordered[: int(sys.argv[2]) if len(sys.argv) > 2 else 30]:
    print(f"{len(slacks):6d} {min(slacks):8.3f}  {name}")
