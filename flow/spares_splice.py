# Release 1.3, step 3: the tie nets' routed wires spliced into the database with the spares.
# Run as: FLOW_OUT=build/spares openroad -python -exit flow/spares_splice.py
#
# Reads 1_spares.odb and the wires that flow/spares_route.py routed in its scratch copy, writes each
# tie net's wire again, opcode by opcode, then draws each spare output's met1 stub where it clears every
# other net's met1 and mcon, and writes 9_eco.odb for flow/final.tcl. No start net's wire is touched.
# A net that already has a wire, an instance, pin or via that is not found, an opcode that this step
# does not write, or an output with no room for its stub stops it.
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
    raise SystemExit(f"SPARES SPLICE: {message}")


db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/1_spares.odb")
block = db.getChip().getBlock()
tech = db.getTech()
data = json.load(open(f"{out}/spares_routes.json"))

# Vias that the router generated in the scratch copy are made again under the same names.
for name, boxes in sorted(data["block_vias"].items()):
    if block.findVia(name) is not None:
        continue
    via = odb.dbVia_create(block, name)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox_create(via, tech.findLayer(layer), x0, y0, x1, y1)

spliced = 0
for name, ops in sorted(data["routes"].items()):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        fail(f"{name} has a wire already")
    net.setDoNotTouch(False)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(op[1]), op[2])
        elif kind == "junction":
            if op[1] not in ids:
                fail(f"{name}: junction {op[1]} before its point")
            encoder.newPath(ids[op[1]], op[3])
        elif kind == "point":
            ids[op[1]] = encoder.addPoint(op[2], op[3])
        elif kind == "point_ext":
            ids[op[1]] = encoder.addPoint(op[2], op[3], op[4])
        elif kind == "tech_via":
            via = tech.findVia(op[2])
            if via is None:
                fail(f"{name}: no technology via {op[2]}")
            ids[op[1]] = encoder.addTechVia(via)
        elif kind == "via":
            via = block.findVia(op[2])
            if via is None:
                fail(f"{name}: no via {op[2]}")
            ids[op[1]] = encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(op[1], op[2], op[3], op[4])
        elif kind == "iterm":
            inst = block.findInst(op[1])
            iterm = inst.findITerm(op[2]) if inst is not None else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
                fail(f"{name}: the pin {op[1]}/{op[2]} is not on this net")
            encoder.addITerm(iterm)
        else:
            fail(f"{name}: opcode {kind} is not written by this step")
    encoder.end()
    net.setDoNotTouch(True)
    spliced += 1
print(f"SPARES SPLICE: {spliced} tie nets' wires spliced")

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
print(f"SPARES SPLICE: {len(stubs)} output stubs drawn")
json.dump(stubs, open(f"{out}/spares_stubs.json", "w"), indent=0)
odb.write_db(db, f"{out}/9_eco.odb")
