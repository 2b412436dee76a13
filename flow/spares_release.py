# Release 1.3, trial route: the stubs that the tie wires cannot keep their spacing from
# Run as: FLOW_OUT=build/spares/route openroad -python -exit flow/spares_release.py, after the copy of
# 1_spares.odb and spares.json into FLOW_OUT
#
# The tie nets are routed once with every output stub reserved. Where the router leaves a violation
# beside a stub's reservation, that reservation is taken out of 1_spares.odb, and the stub is listed in
# stubs_released.json for flow/spares_rerouted.py, which draws it after the real route at the first of
# its points that the tie wires leave clear. A violation that no reservation explains stops the step.
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.stdout.reconfigure(line_buffering=True)
out = os.environ["FLOW_OUT"]


def fail(message):
    raise SystemExit(f"SPARES RELEASE: {message}")


tech_session = Tech()
design = Design(tech_session)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::release_message") != "0":
        fail(f"{command} failed: {design.evalTclString('set ::release_message')}")


design.evalTclString("source flow/settings.tcl")
design.evalTclString("source flow/late_settings.tcl")
tcl(f"read_db {out}/1_spares.odb")
tcl("set_thread_count $route_threads")
tcl("set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max")
report = f"{out}/reports/trial_drc.rpt"
tcl("utl::teeStringBegin")
tcl(f"detailed_route -droute_end_iter $route_end_iteration -verbose 1 -output_drc {report}")
route_log = design.evalTclString("utl::teeStringEnd")

# Violations of the trial route, one box each, as many as the router counted at its end
counts = re.findall(r"Number of violations = (\d+)", route_log)
if not counts:
    fail("the router's log gives no count of violations")
text = open(report).read() if os.path.exists(report) else ""
kinds = re.findall(r"^\s*violation type:", text, re.M)
boxes = [(float(a), float(b), float(c), float(d), layer) for a, b, c, d, layer in
         re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", text)]
if not len(kinds) == len(boxes) == int(counts[-1]):
    fail(f"the router counted {counts[-1]} violations, {report} has {len(kinds)} and {len(boxes)} boxes were read")
print(f"SPARES RELEASE: the trial route left {len(boxes)} violations")

# Each violation is matched to the stubs whose pad lies within a micron of its box
dbu = design.getBlock().getDbUnitsPerMicron()
plan = json.load(open(f"{out}/spares.json"))
stubs = []
for cluster in plan["clusters"]:
    for entry in cluster["cells"]:
        for pin, stub in sorted(entry.get("stubs", {}).items()):
            stubs.append((entry["name"], pin, stub[0] / dbu, stub[1] / dbu, stub[-1] / dbu))
released = {}
for x0, y0, x1, y1, layer in boxes:
    near = [stub for stub in stubs
            if max(x0 - stub[2], stub[2] - x1, 0) <= 1.0 and
            max(y0 - max(stub[3], stub[4]), min(stub[3], stub[4]) - y1, 0) <= 1.0]
    if not near:
        fail(f"a violation on {layer} at ({x0}, {y0}) - ({x1}, {y1}) lies beside no stub reservation")
    for name, pin, *_ in near:
        released.setdefault(name, []).append(pin)
released = {name: sorted(set(pins)) for name, pins in sorted(released.items())}

# The released reservations come out of a fresh copy of the placement step's database
base = odb.dbDatabase.create()
odb.read_db(base, f"{out}/1_spares.odb")
block = base.getChip().getBlock()
cut_layer = base.getTech().findLayer("mcon")
metal_layer = base.getTech().findLayer("met1")
points = set()
for cluster in plan["clusters"]:
    for entry in cluster["cells"]:
        for pin in released.get(entry["name"], []):
            stub = entry["stubs"][pin]
            points.add((stub[0], stub[1], stub[-1]))
removed = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer() not in (cut_layer, metal_layer):
        continue
    for x, y, y_end in points:
        if box.xMin() <= x <= box.xMax() and min(box.yMin(), box.yMax()) <= max(y, y_end) and box.yMax() >= min(y, y_end):
            odb.dbObstruction_destroy(obstruction)
            removed += 1
            break
count = sum(len(pins) for pins in released.values())
if count and not removed:
    fail(f"no reservation found for the {count} released stubs")
print(f"SPARES RELEASE: {count} stubs released, {removed} reservations removed")
odb.write_db(base, f"{out}/1_released.odb")
with open(f"{out}/stubs_released.json", "w") as handle:
    json.dump(released, handle, indent=1, sort_keys=True)
