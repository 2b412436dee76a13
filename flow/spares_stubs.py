# Release 1.3, step 3: the spares' output stubs, and the list of start nets that the route moved.
# Run as: FLOW_OUT=build/spares openroad -python -exit flow/spares_stubs.py
#
# Reads the routed database (route/9_eco.odb), draws each spare output's met1 stub where it clears
# every other net's met1 and mcon, and writes 9_eco.odb for flow/final.tcl. The stubs come after the
# route, because a stub drawn first can take the met1 that a neighbouring input's access needs. Every
# start net whose wire differs from release 1.2's is written to spares_rerouted.txt with the spare
# nearest to it. An output with no room for its stub stops the step.
import collections
import json
import os
import sys

import numpy as np
import odb

from spares_cells import SPACING, CellViews, gap, touches

sys.stdout.reconfigure(line_buffering=True)
out = os.environ["FLOW_OUT"]


def fail(message):
    raise SystemExit(f"SPARES STUBS: {message}")


db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/route/9_eco.odb")
block = db.getChip().getBlock()
tech = db.getTech()

# Every net's met1 and mcon near the spares, tie nets included, by row
plan = json.load(open(f"{out}/spares.json"))
rows = sorted({row.getOrigin()[1] for row in block.getRows()})
row_height = block.getRows()[0].getSite().getHeight()
spare_rows = {entry["row_y"] for cluster in plan["clusters"] for entry in cluster["cells"]}
metal = collections.defaultdict(list)
cuts = collections.defaultdict(list)


def keep(layer, x0, y0, x1, y1):
    name = layer.getName() if layer is not None else ""
    if name not in ("met1", "mcon"):
        return
    index = max(int(np.searchsorted(rows, y0, side="right")) - 1, 0)
    while index < len(rows) and rows[index] < y1:
        row_y = rows[index]
        if row_y in spare_rows and y1 > row_y:
            (metal if name == "met1" else cuts)[row_y].append((x0, y0, x1, y1))
        index += 1


for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                vx, vy = shape.getViaXY()
                for box in via.getBoxes():
                    keep(box.getTechLayer(), box.xMin() + vx, box.yMin() + vy, box.xMax() + vx, box.yMax() + vy)
            else:
                keep(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
metal = {y: np.array(boxes, dtype=np.int64).reshape(-1, 4) for y, boxes in metal.items()}
cuts = {y: np.array(boxes, dtype=np.int64).reshape(-1, 4) for y, boxes in cuts.items()}

# Output stubs: at the first access point, in the order of cost, whose met1 clears every other net's
# met1 and the stubs already drawn, and whose cut clears every other net's mcon
cell_view = CellViews(tech)
li1 = tech.findLayer("li1")
mcon_spacing = tech.findLayer("mcon").getSpacing()
stubs = {}
empty = np.zeros((0, 4), dtype=np.int64)
for cluster in plan["clusters"]:
    for entry in cluster["cells"]:
        inst = block.findInst(entry["name"])
        x, y = inst.getLocation()
        _, access = cell_view(inst.getMaster(), inst.getOrient())
        taken = []
        for iterm in inst.getITerms():
            term = iterm.getMTerm()
            if term.getSigType() in ("POWER", "GROUND") or term.getIoType() != "OUTPUT" or entry["cell"].endswith("__conb_1"):
                continue
            near = metal.get(y, empty)
            near = near[(near[:, 0] < x + inst.getMaster().getWidth() + 1000) & (near[:, 2] > x - 1000)]
            near_cuts = cuts.get(y, empty)
            near_cuts = near_cuts[(near_cuts[:, 0] < x + inst.getMaster().getWidth() + 1000) & (near_cuts[:, 2] > x - 1000)]
            point = None
            for candidate in access[term.getName()]:
                _, px, py, end, shapes, cut = candidate
                if touches(near, shapes, x, y):
                    continue
                if any(gap((cut[0] + x, cut[1] + y, cut[2] + x, cut[3] + y), tuple(c)) < mcon_spacing for c in near_cuts):
                    continue
                if any(gap((m[0] + x, m[1] + y, m[2] + x, m[3] + y), t) < SPACING for m in shapes for t in taken):
                    continue
                point = candidate
                break
            if point is None:
                fail(f"no room for a met1 stub on {entry['name']}/{term.getName()}")
            _, px, py, end, shapes, _ = point
            taken += [(m[0] + x, m[1] + y, m[2] + x, m[3] + y) for m in shapes]
            net = iterm.getNet()
            net.setDoNotTouch(False)
            wire = odb.dbWire_create(net)
            encoder = odb.dbWireEncoder()
            encoder.begin(wire)
            encoder.newPath(li1, "ROUTED")
            encoder.addPoint(x + px, y + py)
            encoder.addITerm(iterm)
            encoder.addTechVia(cell_view.via)
            encoder.addPoint(x + px, y + end)
            encoder.end()
            net.setDoNotTouch(True)
            stubs[f"{entry['name']}/{term.getName()}"] = [x + px, y + py, x + px, y + end]
print(f"SPARES STUBS: {len(stubs)} output stubs drawn")
json.dump(stubs, open(f"{out}/spares_stubs.json", "w"), indent=0)


# Start nets whose wire the route changed, each with the spare nearest to its changed shapes
def wire_shapes(net):
    found = []
    if net.getWire() is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = shape.getViaXY()
                found.append((via.getName(), x, y, x, y))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


base = odb.dbDatabase.create()
odb.read_db(base, f"{out}/0_base.odb")
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and not inst.getName().startswith("spare_fill_")]
spare_boxes = np.array([[i.getBBox().xMin(), i.getBBox().yMin(), i.getBBox().xMax(), i.getBBox().yMax()] for i in spares],
                       dtype=np.int64)
rerouted = []
for old in base.getChip().getBlock().getNets():
    if old.getSigType() in ("POWER", "GROUND"):
        continue
    new = block.findNet(old.getName())
    if new is None:
        fail(f"the start net {old.getName()} is gone")
    before = wire_shapes(old)
    after = wire_shapes(new)
    if before == after:
        continue
    changed = set(before) ^ set(after)
    x0 = min(shape[1] for shape in changed)
    y0 = min(shape[2] for shape in changed)
    x1 = max(shape[3] for shape in changed)
    y1 = max(shape[4] for shape in changed)
    dx = np.maximum(0, np.maximum(spare_boxes[:, 0] - x1, x0 - spare_boxes[:, 2]))
    dy = np.maximum(0, np.maximum(spare_boxes[:, 1] - y1, y0 - spare_boxes[:, 3]))
    nearest = int(np.argmin(dx + dy))
    rerouted.append((old.getName(), spares[nearest].getName(), float(dx[nearest] + dy[nearest]) / 1000))
with open(f"{out}/spares_rerouted.txt", "w") as handle:
    handle.write("# start net, the spare nearest to its changed wire, distance in um\n")
    for name, spare, distance in sorted(rerouted):
        handle.write(f"{name} {spare} {distance:.2f}\n")
print(f"SPARES STUBS: {len(rerouted)} start nets rerouted (spares_rerouted.txt)")
odb.write_db(db, f"{out}/9_eco.odb")
