# Start nets of release 1.2 whose wire release 1.3's route changed, each with the spare nearest to its
# changed shapes; writes 9_eco.odb for flow/final.tcl. Run as: FLOW_OUT=build/spares openroad -python
# -exit flow/spares_rerouted.py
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

with open(f"{out}/spares_rerouted.txt", "w") as handle:
    handle.write("# start net, the spare nearest to its changed wire, distance in um\n")
    for name, spare, distance in sorted(rerouted):
        handle.write(f"{name} {spare} {distance:.2f}\n")
print(f"SPARES REROUTED: {len(rerouted)} start nets rerouted (spares_rerouted.txt), "
      f"{sum(1 for r in rerouted if r[2] <= 5.0)} of them within 5 um of a spare")
odb.write_db(routed, f"{out}/9_eco.odb")
