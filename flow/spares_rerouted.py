# Release 1.3's output stubs drawn again after the route, and the start nets of release 1.2 whose wire
# the route changed, each with the spare nearest to its changed shapes; writes 9_eco.odb for
# flow/final.tcl. Run as: FLOW_OUT=build/spares openroad -python -exit flow/spares_rerouted.py
import collections
import json
import os
import sys

import numpy as np
import odb

sys.stdout.reconfigure(line_buffering=True)
out = os.environ["FLOW_OUT"]


def shapes_of(net):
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
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{out}/9_routed.odb")
block = routed.getChip().getBlock()
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and not inst.getName().startswith("spare_fill_")]
boxes = np.array([[i.getBBox().xMin(), i.getBBox().yMin(), i.getBBox().xMax(), i.getBBox().yMax()] for i in spares], dtype=np.int64)

rerouted = []
for old in base.getChip().getBlock().getNets():
    if old.getSigType() in ("POWER", "GROUND"):
        continue
    new = block.findNet(old.getName())
    if new is None:
        raise SystemExit(f"SPARES REROUTED: the start net {old.getName()} is gone")
    changed = set(shapes_of(old)) ^ set(shapes_of(new))
    if not changed:
        continue
    x0 = min(shape[1] for shape in changed)
    y0 = min(shape[2] for shape in changed)
    x1 = max(shape[3] for shape in changed)
    y1 = max(shape[4] for shape in changed)
    dx = np.maximum(0, np.maximum(boxes[:, 0] - x1, x0 - boxes[:, 2]))
    dy = np.maximum(0, np.maximum(boxes[:, 1] - y1, y0 - boxes[:, 3]))
    nearest = int(np.argmin(dx + dy))
    rerouted.append((old.getName(), spares[nearest].getName(), (dx[nearest] + dy[nearest]) / 1000))

# The stubs that the placement step reserved as obstructions, and that the tie wires were routed
# round, are drawn in their place. A stub whose reservation the trial route released
# (flow/spares_release.py) goes to the first of its points, in the placement step's order, that the
# tie wires left clear. Each must keep the met1 spacing from every other net's met1 and the mcon
# spacing from every other mcon.
reserved = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer().getName() in ("met1", "mcon"):
        odb.dbObstruction_destroy(obstruction)
        reserved += 1
print(f"SPARES REROUTED: {reserved} stub obstructions removed")
tech = routed.getTech()
square_via = tech.findVia("L1M1_PR_C")
wire_via = tech.findVia("L1M1_PR")
li1 = tech.findLayer("li1")


def boxes_of(via):
    return {box.getTechLayer().getName(): (box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()}

half_wire = tech.findLayer("met1").getWidth() // 2
met1_spacing = tech.findLayer("met1").getSpacing()
mcon_spacing = tech.findLayer("mcon").getSpacing()
plan = json.load(open(f"{out}/spares.json"))
released = json.load(open(f"{out}/route/stubs_released.json"))
GRID = 5000
metal = collections.defaultdict(list)
cuts = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for layer, x0, y0, x1, y1 in shapes_of(net):
        shape_layer = tech.findLayer(layer)
        parts = []
        if shape_layer is None:
            tech_via = tech.findVia(layer) or block.findVia(layer)
            for box in tech_via.getBoxes():
                parts.append((box.getTechLayer().getName(), box.xMin() + x0, box.yMin() + y0, box.xMax() + x0, box.yMax() + y0))
        else:
            parts.append((layer, x0, y0, x1, y1))
        for part_layer, a, b, c, d in parts:
            if part_layer in ("met1", "mcon"):
                for gx in range(a // GRID, c // GRID + 1):
                    for gy in range(b // GRID, d // GRID + 1):
                        (metal if part_layer == "met1" else cuts)[(gx, gy)].append((a, b, c, d))


def clash(box, table, spacing):
    for gx in range((box[0] - spacing) // GRID, (box[2] + spacing) // GRID + 1):
        for gy in range((box[1] - spacing) // GRID, (box[3] + spacing) // GRID + 1):
            for other in table.get((gx, gy), ()):
                if max(box[0] - other[2], other[0] - box[2], box[1] - other[3], other[1] - box[3]) < spacing:
                    return True
    return False


def stub_shapes(stub):
    x, y = stub[:2]
    via = square_via if len(stub) == 2 else wire_via
    via_boxes = boxes_of(via)
    pad = (x + via_boxes["met1"][0], y + via_boxes["met1"][1], x + via_boxes["met1"][2], y + via_boxes["met1"][3])
    cut = (x + via_boxes["mcon"][0], y + via_boxes["mcon"][1], x + via_boxes["mcon"][2], y + via_boxes["mcon"][3])
    metal_boxes = [pad]
    if len(stub) == 4:
        metal_boxes.append((x - half_wire, min(y, stub[-1]) - half_wire, x + half_wire, max(y, stub[-1]) + half_wire))
    return via, metal_boxes, cut


def stub_clear(stub):
    _, metal_boxes, cut = stub_shapes(stub)
    return not clash(cut, cuts, mcon_spacing) and not any(clash(box, metal, met1_spacing) for box in metal_boxes)


redrawn = 0
moved = []
for cluster in plan["clusters"]:
    for entry in cluster["cells"]:
        inst = block.findInst(entry["name"])
        for pin, stub in sorted(entry.get("stubs", {}).items()):
            iterm = inst.findITerm(pin)
            net = iterm.getNet()
            if net is None or net.getWire() is not None:
                raise SystemExit(f"SPARES REROUTED: {entry['name']}/{pin} has no stub net, or its net kept a wire")
            if pin in released.get(entry["name"], []):
                options = [option for option in entry["stub_options"][pin] if stub_clear(option)]
                if not options:
                    raise SystemExit(f"SPARES REROUTED: the route left none of the points of the released stub {entry['name']}/{pin} clear")
                stub = options[0]
                moved.append(f"{entry['name']}/{pin}")
            elif not stub_clear(stub):
                raise SystemExit(f"SPARES REROUTED: the route left no room for the stub of {entry['name']}/{pin}")
            x, y = stub[:2]
            via, metal_boxes, cut = stub_shapes(stub)
            for box in metal_boxes:
                for gx in range(box[0] // GRID, box[2] // GRID + 1):
                    for gy in range(box[1] // GRID, box[3] // GRID + 1):
                        metal[(gx, gy)].append(box)
            for gx in range(cut[0] // GRID, cut[2] // GRID + 1):
                for gy in range(cut[1] // GRID, cut[3] // GRID + 1):
                    cuts[(gx, gy)].append(cut)
            entry["stubs"][pin] = stub
            net.setDoNotTouch(False)
            encoder = odb.dbWireEncoder()
            encoder.begin(odb.dbWire_create(net))
            encoder.newPath(li1, "ROUTED")
            encoder.addPoint(x, y)
            encoder.addITerm(iterm)
            encoder.addTechVia(via)
            if len(stub) == 4:
                encoder.addPoint(stub[2], stub[3])
            encoder.end()
            net.setDoNotTouch(True)
            redrawn += 1
print(f"SPARES REROUTED: {redrawn} output stubs drawn after the route, {len(moved)} of them released by the "
      f"trial route and drawn at another point: {' '.join(moved)}")
with open(f"{out}/spares_drawn.json", "w") as handle:
    json.dump(plan, handle, indent=1)
if base.getChip().getBlock().getObstructions():
    raise SystemExit("SPARES REROUTED: release 1.2's database has obstructions of its own, which this step does not tell apart")

with open(f"{out}/spares_rerouted.txt", "w") as handle:
    handle.write("# start net, the spare nearest to its changed wire, distance in um\n")
    for name, spare, distance in sorted(rerouted):
        handle.write(f"{name} {spare} {distance:.2f}\n")
print(f"SPARES REROUTED: {len(rerouted)} start nets rerouted (spares_rerouted.txt), "
      f"{sum(1 for r in rerouted if r[2] <= 5.0)} of them within 5 um of a spare")
odb.write_db(routed, f"{out}/9_eco.odb")
