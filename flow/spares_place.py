# Release 1.3, step 1: spare cells placed into release 1.2's final database.
# Run as: FLOW_OUT=build/spares openroad -python -exit flow/spares_place.py, on a copy of release 1.2's
# final database as 0_base.odb
#
# No placer runs. Every start cell is locked for the length of the step and keeps its place; the
# spares go onto sites that filler cells hold, and only those fillers are removed. A site is taken
# only where no start-net met1 comes within the met1 spacing of the spare's own met1, every signal
# pin keeps an access point clear of start-net met1, and no start-net li1 or mcon lies in the cell. The sites that a removed
# filler held and no spare takes get new fillers. Every spare input is put on its cluster's tie net,
# and every output on a net of its own, whose met1 stub is reserved here and drawn after the route.
# Writes 1_spares.odb, with guides for the new nets, and spares.json (clusters, cells, stubs, removed
# fillers) for the later steps and the record.
import collections
import json
import os
import sys

import numpy as np
import odb
from openroad import Design, Tech

from spares_cells import ROW_ORIENTS, SPACING, CellViews, gap, touches

sys.stdout.reconfigure(line_buffering=True)
out = os.environ["FLOW_OUT"]
PREFIX = "spare_"
HD = "sky130_fd_sc_hd__"

# The mix of one cluster, read from release 1.2's cell usage (the specification's section on spare cells gives the table).
# Each entry: cell, count, and the tie output (LO or HI) of its inputs. Flops, the buffer and the
# diodes hang on LO, so the flops sit in reset with their clocks low; the gates hang on HI.
MIX = [
    ("dfrbp_1", 2, "LO"),   # registers with asynchronous reset (sdfrbp_1 without the scan mux)
    ("dfxtp_1", 2, "LO"),   # registers without reset (sdfxtp_1 without the scan mux)
    ("mux2_1", 1, "HI"),
    ("xor2_1", 1, "HI"),
    ("xnor2_1", 1, "HI"),
    ("a22oi_1", 1, "HI"),
    ("buf_4", 1, "LO"),     # drives 400 um at 75 MHz within the slew limit at ss
    ("a21oi_1", 1, "HI"),
    ("o21ai_0", 1, "HI"),
    ("nand2_1", 2, "HI"),
    ("nor2_1", 2, "HI"),
    ("clkinv_1", 2, "HI"),
    ("diode_2", 2, "LO"),
]
TIE = "conb_1"
FILL = [HD + "fill_8", HD + "fill_4", HD + "fill_2", HD + "fill_1"]

# The lattice: a checkerboard (a square grid turned by 45 degrees) with PITCH between neighbouring
# rows and columns, so every point of an unbounded plane is within PITCH (Manhattan) of a lattice point.
PITCH = 180.0
# Covering radius that the added clusters hold every cell to, from the cluster's target point; the
# rest of the 200 um bound is left for the cluster's own extent.
COVER = 185.0
# Clearance of a lattice point from a macro, and the search window of a cluster's sites, in um
MACRO_HALO = 10.0
WINDOW_X = 40.0
WINDOW_Y = 24.0
HELD_LAYERS = {"li1", "mcon", "met1", "via"}
# Lower and upper edge of a row's band between the rails, grown by the met1 spacing, in dbu, and the
# distance in um by which a position with a clear band is preferred
BAND = 240 + 140
BAND_PREFERENCE = 10.0


def fail(message):
    raise SystemExit(f"SPARES: {message}")


# The database opens as every late stage opens it, and the incremental global route starts before any
# edit, so that it gives guides to the new nets alone.
tech_session = Tech()
design = Design(tech_session)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::spares_message") != "0":
        fail(f"{command} failed: {design.evalTclString('set ::spares_message')}")


tcl("set ::clock_tree_built 1; set checkpoint 0_base; source flow/open_corners.tcl")
tcl("set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max")
tcl("global_route -start_incremental")
block = design.getBlock()
db = block.getDataBase()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return value / dbu


# ---- Rows and sites
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
row_by_y = collections.defaultdict(list)
for row in rows:
    row_by_y[row.getOrigin()[1]].append(row)
row_ys = sorted(row_by_y)
row_orient = {y: row_by_y[y][0].getOrient() for y in row_ys}
site_x0 = min(row.getOrigin()[0] for row in rows)
for row in rows:
    if (row.getOrigin()[0] - site_x0) % site_width:
        fail(f"row {row.getName()} is off the common site grid")


def site_index(x):
    return (x - site_x0) // site_width


# Fillers by row and site; every other cell is a start cell and is locked for the step.
fill_at = {}
start_status = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        box = inst.getBBox()
        macros.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
    if master.getName() in FILL:
        box = inst.getBBox()
        for site in range(site_index(box.xMin()), site_index(box.xMax())):
            fill_at[(box.yMin(), site)] = inst
    else:
        start_status[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")
print(f"SPARES: {len(start_status)} start cells locked, {len(fill_at)} filler sites")

# ---- Start-net shapes on li1, mcon and met1 (wires, and via boxes on those layers), by row. A shape
# is kept for every row whose height it overlaps; layer code 0 is met1, 1 is li1 or mcon.
row_shapes = collections.defaultdict(list)


def keep_box(layer, x0, y0, x1, y1):
    if layer is None or layer.getName() not in HELD_LAYERS:
        return
    code = 0 if layer.getName() in ("met1", "via") else 1
    if layer.getName() == "via":
        return  # the via cut lies on its met1 enclosure, which is kept as met1
    index = max(int(np.searchsorted(row_ys, y0, side="right")) - 1, 0)
    while index < len(row_ys) and row_ys[index] < y1:
        y = row_ys[index]
        if y0 < y + row_height and y1 > y:
            row_shapes[y].append((x0, y0 - y, x1, y1 - y, code))
        index += 1


shape_count = 0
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
                    keep_box(box.getTechLayer(), box.xMin() + vx, box.yMin() + vy, box.xMax() + vx, box.yMax() + vy)
            else:
                keep_box(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shape_count += 1
row_shapes = {y: np.array(shapes, dtype=np.int64) for y, shapes in row_shapes.items()}
print(f"SPARES: {shape_count} routed shapes of start nets read")

# Filler runs: maximal runs of filler sites in one row
fill_runs = {}
sites_by_row = collections.defaultdict(list)
for (y, site) in fill_at:
    sites_by_row[y].append(site)
for y in row_ys:
    runs = []
    for site in sorted(sites_by_row.get(y, [])):
        if runs and runs[-1][1] == site:
            runs[-1][1] = site + 1
        else:
            runs.append([site, site + 1])
    fill_runs[y] = runs
print(f"SPARES: {sum(b - a for runs in fill_runs.values() for a, b in runs)} filler sites in "
      f"{sum(len(runs) for runs in fill_runs.values())} runs")


def near_metal(y, x, width):
    shapes = row_shapes.get(y)
    if shapes is None or not len(shapes):
        return np.zeros((0, 5), dtype=np.int64)
    return shapes[(shapes[:, 0] < x + width + 1000) & (shapes[:, 2] > x - 1000)]


def band_clear(master, y, x):
    """True where no start-net shape lies between the rails over the cell, grown by the met1 spacing."""
    near = near_metal(y, x, master.getWidth())
    return not np.any((near[:, 0] < x + master.getWidth() + SPACING) & (near[:, 2] > x - SPACING) &
                      (near[:, 1] < row_height - BAND) & (near[:, 3] > BAND))


def site_clear(master, y, x, orient):
    """True where no start-net shape lies on the spare's met1 or on every access point of one of its pins."""
    near = near_metal(y, x, master.getWidth())
    if not len(near):
        return True
    if len(near[(near[:, 4] == 1) & (near[:, 0] < x + master.getWidth()) & (near[:, 2] > x)]):
        return False
    metal = near[near[:, 4] == 0]
    keep, access = cell_view(master, orient)
    for x0, y0, x1, y1 in keep:
        if np.any((metal[:, 0] < x + x1) & (metal[:, 2] > x + x0) & (metal[:, 1] < y1) & (metal[:, 3] > y0)):
            return False
    for pin, points in access.items():
        if points and not any(not touches(metal, point[4], x) for point in points):
            return False
    return True


# ---- Registers and logic cells of release 1.2 (everything but fillers, taps, diodes and macros)
logic = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().getType() == "BLOCK" or name in FILL or "tapvpwrvgnd" in name or "__diode_" in name:
        continue
    box = inst.getBBox()
    logic.append((um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))
logic = np.array(logic)
cx0, cy0, cx1, cy1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())


def in_macro(x, y, halo=MACRO_HALO):
    return any(a - halo <= x <= c + halo and b - halo <= y <= d + halo for a, b, c, d in macros)


def lattice(offset_x, offset_y):
    points = []
    for i in range(-2, int((cx1 - cx0) / PITCH) + 3):
        for j in range(-2, int((cy1 - cy0) / PITCH) + 3):
            if (i + j) % 2:
                continue
            x = cx0 + offset_x + PITCH * i
            y = cy0 + offset_y + PITCH * j
            if cx0 <= x <= cx1 and cy0 <= y <= cy1 and not in_macro(x, y):
                points.append((x, y))
    return points


# Candidate targets of added clusters: a 20 um grid over the core, clear of the macros
grid = np.array([(x, y) for x in np.arange(cx0 + 10, cx1, 20.0) for y in np.arange(cy0 + 10, cy1, 20.0)
                 if not in_macro(x, y)])


def within(cells, points):
    return (np.abs(cells[:, None, 0] - points[None, :, 0]) + np.abs(cells[:, None, 1] - points[None, :, 1])) <= COVER


def cover(points, cells, reach):
    """Added targets, one at a time where they bring the most cells within COVER, until all are."""
    points = np.array(points).reshape(-1, 2)
    covered = within(cells, points).any(1) if len(points) else np.zeros(len(cells), dtype=bool)
    added = []
    while not covered.all():
        gain = (~covered).astype(np.float32) @ reach
        best = int(gain.argmax())
        covered |= reach[:, best] > 0
        added.append(tuple(grid[best]))
    return added


# The lattice's offset from the core's corner, on a 20 um step over one period, is the one that needs
# the fewest clusters in all, judged on every tenth cell; the first such offset in the order searched
# is kept. For that offset the cells that the sample missed are then added until every cell is covered.
sample = logic[::10]
reach = within(sample, grid).astype(np.float32)
best = None
for offset_x in np.arange(0.0, 2 * PITCH, 20.0):
    for offset_y in np.arange(0.0, PITCH, 20.0):
        points = lattice(offset_x, offset_y)
        added = cover(points, sample, reach)
        if best is None or len(points) + len(added) < best[0]:
            best = (len(points) + len(added), offset_x, offset_y, points)
_, offset_x, offset_y, lattice_points = best
while True:
    added_points = cover(lattice_points, sample, reach)
    targets_now = np.array(lattice_points + added_points)
    missed = ~np.concatenate([within(logic[i:i + 5000], targets_now).any(1) for i in range(0, len(logic), 5000)])
    if not missed.any():
        break
    sample = np.concatenate([sample, logic[missed]])
    reach = within(sample, grid).astype(np.float32)
print(f"SPARES: lattice offset ({offset_x:.0f}, {offset_y:.0f}) um from the core's corner: "
      f"{len(lattice_points)} lattice points in the standard-cell area, {len(added_points)} added targets")
targets = [("lattice", x, y) for x, y in sorted(lattice_points, key=lambda p: (p[1], p[0]))] + \
          [("added", x, y) for x, y in added_points]

# ---- Cluster placement: each cell, widest first, on the clear position nearest the target, in the
# row's orientation or mirrored about the y axis
masters = {cell: db.findMaster(HD + cell) for cell, _, _ in MIX}
masters[TIE] = db.findMaster(HD + TIE)
for cell, master in masters.items():
    if master is None:
        fail(f"no master {HD + cell}")
order = sorted([(cell, k, tie) for cell, count, tie in MIX for k in range(count)],
               key=lambda entry: (-masters[entry[0]].getWidth(), entry[0], entry[1]))
order.append((TIE, 0, None))
cell_view = CellViews(tech)


def place_cell(px, py, master, pad, scale):
    """Nearest clear position (row y, first site of the cell and its padding, orientation) in the window.

    A position whose whole row band is free of start-net shapes counts BAND_PREFERENCE nearer than
    it is, since the tie wires and stubs then have the cell's met1 to themselves. Elsewhere the
    spare's own met1 and one access point of each pin must be clear, in either orientation.
    """
    width_sites = master.getWidth() // site_width
    need = width_sites + 2 * pad
    candidates = []
    for y in row_ys:
        centre_y = um(y + row_height / 2)
        if abs(centre_y - py) > WINDOW_Y * scale:
            continue
        for a, b in fill_runs[y]:
            if b - a < need:
                continue
            if um(site_x0 + b * site_width) < px - WINDOW_X * scale or um(site_x0 + a * site_width) > px + WINDOW_X * scale:
                continue
            for first in range(a, b - need + 1):
                centre_x = um(site_x0 + (first + need / 2) * site_width)
                if abs(centre_x - px) <= WINDOW_X * scale:
                    candidates.append((abs(centre_x - px) + abs(centre_y - py), y, first))
    candidates.sort()
    best = None
    for cost, y, first in candidates:
        if best is not None and cost >= best[0]:
            break
        x = site_x0 + (first + pad) * site_width
        if band_clear(master, y, x):
            best = (cost, y, first, row_orient[y], True)
            break
        if best is None or cost + BAND_PREFERENCE < best[0]:
            orient = next((o for o in ROW_ORIENTS[row_orient[y]] if site_clear(master, y, x, o)), None)
            if orient is not None:
                best = (cost + BAND_PREFERENCE, y, first, orient, False)
    return best


clusters = []
removed_fill = {}
new_fill_sites = collections.defaultdict(set)


def place_cluster(number, kind, px, py):
    """One cluster: each cell, widest first, at the clear position nearest the target."""
    cluster = {"name": f"{PREFIX}{number:02d}", "kind": kind, "target_um": [round(px, 3), round(py, 3)], "cells": []}
    ax, ay = px, py
    for cell, k, tie in order:
        master = masters[cell]
        width_sites = master.getWidth() // site_width
        pad = 1 if cell == TIE else 0
        # Where the window holds no clear position, it widens in steps, up to six times.
        for scale in (1, 2, 3, 4, 6):
            found = place_cell(ax, ay, master, pad, scale)
            if found is not None:
                break
        if found is None:
            fail(f"no clear position for {cell} of cluster {cluster['name']} near ({ax:.1f}, {ay:.1f}) um")
        _, y, first, orient, band = found
        # The run gives up the cell's sites and its padding; the rest of the run stays free.
        need = width_sites + 2 * pad
        run = next(r for r in fill_runs[y] if r[0] <= first and first + need <= r[1])
        a, b = run
        fill_runs[y].remove(run)
        if first > a:
            fill_runs[y].append([a, first])
        if first + need < b:
            fill_runs[y].append([first + need, b])
        fill_runs[y].sort()
        site = first + pad
        for s in range(first, first + need):
            filler = fill_at[(y, s)]
            removed_fill[filler.getName()] = filler
            fbox = filler.getBBox()
            for fs in range(site_index(fbox.xMin()), site_index(fbox.xMax())):
                new_fill_sites[y].add(fs)
        for s in range(site, site + width_sites):
            new_fill_sites[y].discard(s)
        for s in range(first, first + need):
            if s < site or s >= site + width_sites:
                new_fill_sites[y].add(s)
        name = f"{cluster['name']}_tie" if cell == TIE else f"{cluster['name']}_{cell}_{k}"
        entry = {"name": name, "cell": HD + cell, "tie": tie, "row_y": y, "site": site, "orient": orient, "band_clear": band,
                 "x_um": um(site_x0 + site * site_width + master.getWidth() / 2), "y_um": um(y + row_height / 2)}
        cluster["cells"].append(entry)
    return cluster


def farthest(cell):
    """Distance from every register and logic cell to the nearest spare of one kind."""
    where = np.array([(e["x_um"], e["y_um"]) for c in clusters for e in c["cells"] if e["cell"] == cell])
    return np.concatenate([np.min(np.abs(logic[i:i + 5000, None, 0] - where[None, :, 0]) +
                                  np.abs(logic[i:i + 5000, None, 1] - where[None, :, 1]), axis=1)
                           for i in range(0, len(logic), 5000)])


# Where a flop had to go far from its target in a crowded area, some cells end up beyond LIMIT of its
# kind. Clusters are then added where they cover the most of those cells, and the
# round repeats.
LIMIT = 198.0
pending = targets
for round_number in range(8):
    for kind, px, py in pending:
        clusters.append(place_cluster(len(clusters), kind, px, py))
    beyond = np.zeros(len(logic), dtype=bool)
    short = collections.Counter()
    for cell in sorted({HD + cell for cell, _, _ in MIX} | {HD + TIE}):
        far = farthest(cell) > LIMIT
        short[cell[len(HD):]] = int(far.sum())
        beyond |= far
    print(f"SPARES: round {round_number}: {len(clusters)} clusters, {int(beyond.sum())} cells beyond {LIMIT:.0f} um "
          f"of some kind of spare {dict(c for c in short.items() if c[1])}, such as "
          f"{[tuple(np.round(p, 1)) for p in logic[beyond][:3]]}")
    if not beyond.any():
        break
    missed = logic[beyond]
    pending = [("added", x, y) for x, y in cover(np.zeros((0, 2)), missed, within(missed, grid).astype(np.float32))]
else:
    fail(f"cells are still beyond {LIMIT:.0f} um of a spare after eight rounds")

# Sites of removed fillers that a spare took are not refilled; the rest are.
for y, sites in new_fill_sites.items():
    for cluster in clusters:
        for entry in cluster["cells"]:
            if entry["row_y"] == y:
                width_sites = masters[entry["cell"][len(HD):]].getWidth() // site_width
                for s in range(entry["site"], entry["site"] + width_sites):
                    sites.discard(s)

for name in sorted(removed_fill):
    odb.dbInst_destroy(removed_fill[name])
print(f"SPARES: {len(removed_fill)} fillers removed")

# ---- The spares, their tie nets and their output nets
lo_pins = {}
hi_pins = {}


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists already")
    net.setSigType("SIGNAL")
    spare_nets.append(net)
    return net


spare_insts = []
spare_nets = []
for cluster in clusters:
    lo = new_net(f"{cluster['name']}_lo")
    hi = new_net(f"{cluster['name']}_hi")
    for entry in cluster["cells"]:
        master = db.findMaster(entry["cell"])
        inst = odb.dbInst_create(block, master, entry["name"])
        if inst is None:
            fail(f"instance {entry['name']} exists already")
        inst.setOrient(entry["orient"])
        inst.setLocation(site_x0 + entry["site"] * site_width, entry["row_y"])
        inst.setPlacementStatus("PLACED")
        spare_insts.append(inst)
        entry["outputs"] = []
        for iterm in inst.getITerms():
            term = iterm.getMTerm()
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            if entry["cell"] == HD + TIE:
                iterm.connect(lo if term.getName() == "LO" else hi)
            elif term.getIoType() == "OUTPUT":
                net = new_net(f"{entry['name']}_{term.getName()}")
                iterm.connect(net)
                entry["outputs"].append(term.getName())
            else:
                iterm.connect(lo if entry["tie"] == "LO" else hi)

# New fillers on the sites that removed fillers held and no spare took, widest first
fill_masters = [db.findMaster(name) for name in FILL]
fill_count = 0
for y in sorted(new_fill_sites):
    sites = sorted(new_fill_sites[y])
    runs = []
    for s in sites:
        if runs and runs[-1][1] == s:
            runs[-1][1] = s + 1
        else:
            runs.append([s, s + 1])
    for a, b in runs:
        s = a
        while s < b:
            for master in fill_masters:
                width = master.getWidth() // site_width
                if s + width <= b:
                    break
            inst = odb.dbInst_create(block, master, f"{PREFIX}fill_{fill_count}")
            inst.setOrient(row_orient[y])
            inst.setLocation(site_x0 + s * site_width, y)
            inst.setPlacementStatus("PLACED")
            fill_count += 1
            s += width
print(f"SPARES: {fill_count} new fillers")

# ---- Output stubs: an mcon with the square met1 pad (L1M1_PR_C, whose 0.29 um square meets the met1
# minimum area by itself) on each output's li1, or where that fits nowhere between the rails, the
# plain pad (L1M1_PR) with one met1 track pitch of wire; at the first access point, in the order of
# cost, whose
# pad clears every start net's met1 and the stubs already chosen in the cell, preferring one clear of
# the access of the input pins round it. The placement kept such a point free on every output. The
# detailed router drops the wire of a net with one pin, so here each stub's pad and cut are routing
# obstructions, which the tie wires must go round, and flow/spares_rerouted.py draws the stubs in
# their place after the route.
stub_count = 0
stub_layers = {name: tech.findLayer(name) for name in ("met1", "mcon")}
stub_via = tech.findVia("L1M1_PR_C")
stub_pad = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in stub_via.getBoxes()
            if box.getTechLayer().getName() == "met1"][0]
spare_by_row = collections.defaultdict(list)
for cluster in clusters:
    for entry in cluster["cells"]:
        spare_by_row[entry["row_y"]].append(entry["name"])


def input_access(inst):
    """Input pins' li1 of the spare and of the spares abutting it in its row, grown by an mcon's met1
    pad and the met1 spacing, in absolute coordinates."""
    box = inst.getBBox()
    grown_x = cell_view.via_boxes["met1"][2] + SPACING
    grown_y = cell_view.via_boxes["met1"][3] + SPACING
    found = []
    for name in spare_by_row[inst.getLocation()[1]]:
        other = block.findInst(name)
        other_box = other.getBBox()
        if other_box.xMax() < box.xMin() - 1000 or other_box.xMin() > box.xMax() + 1000:
            continue
        for iterm in other.getITerms():
            term = iterm.getMTerm()
            if term.getIoType() != "INPUT" or term.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in term.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer().getName() != "li1":
                        continue
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        other.getTransform().apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    found.append((xs[0] - grown_x, ys[0] - grown_y, xs[1] + grown_x, ys[1] + grown_y))
    return found
for cluster in clusters:
    for entry in cluster["cells"]:
        if not entry["outputs"]:
            continue
        inst = block.findInst(entry["name"])
        x, y = inst.getLocation()
        _, access = cell_view(inst.getMaster(), entry["orient"])
        metal = near_metal(y, x, inst.getMaster().getWidth())
        metal = metal[metal[:, 4] == 0]
        taken = []
        entry["stubs"] = {}
        # The input pins of the cell and of the spares beside it, grown by an mcon's pad and the
        # spacing: a stub there would take the met1 that a tie wire needs to reach the pin.
        pads = {}
        for term_name in entry["outputs"]:
            for point in access[term_name]:
                px, py = point[1], point[2]
                square = (px + stub_pad[0], py + stub_pad[1], px + stub_pad[2], py + stub_pad[3])
                if square[1] >= BAND and square[3] <= row_height - BAND:
                    pads.setdefault(term_name, {}).setdefault((px, py), (point[0], px, py, [square], point[5]))
        for term_name in entry["outputs"]:
            # Where no square pad fits between the rails, the plain pad with one track pitch of wire
            options = sorted(pads.get(term_name, {}).values()) + \
                [(p[0] + 10000, p[1], p[2], p[4], p[5], p[3]) for p in access[term_name]]
            usable = [p for p in options if not touches(metal, p[3], x) and
                      not any(gap(m, t) < SPACING for m in p[3] for t in taken)]
            clear = [p for p in usable if not any(gap((m[0] + x, m[1] + y, m[2] + x, m[3] + y), r) < 0
                                                 for m in p[3] for r in input_access(inst))]
            point = (clear or usable or [None])[0]
            if point is None:
                fail(f"no room for a met1 stub on {entry['name']}/{term_name}")
            px, py, shapes, cut = point[1:5]
            taken += shapes
            for box in shapes:
                odb.dbObstruction_create(block, stub_layers["met1"], x + box[0], y + box[1], x + box[2], y + box[3])
            odb.dbObstruction_create(block, stub_layers["mcon"], x + cut[0], y + cut[1], x + cut[2], y + cut[3])
            entry["stubs"][term_name] = [x + px, y + py] + ([x + px, y + point[5]] if len(point) > 5 else [])
            entry.setdefault("stub_options", {})[term_name] = \
                [[x + p[1], y + p[2]] + ([x + p[1], y + p[5]] if len(p) > 5 else []) for p in usable]
            stub_count += 1
print(f"SPARES: {stub_count} output stubs reserved as obstructions")

# Supply pins of the spares and the new fillers, by the database's own global-connection rules.
# Then the spares and their nets are marked dont_touch, so that no later repair uses or removes them.
block.globalConnect(False, False)
for inst in spare_insts:
    inst.setDoNotTouch(True)
for net in spare_nets:
    net.setDoNotTouch(True)

# Start cells return to their own placement status.
for name, status in start_status.items():
    block.findInst(name).setPlacementStatus(status)

# ---- Figures and the step's record
spare_area = 0
for cluster in clusters:
    for entry in cluster["cells"]:
        master = db.findMaster(entry["cell"])
        spare_area += master.getWidth() * master.getHeight()
        entry["x_um"] = um(site_x0 + entry["site"] * site_width + master.getWidth() / 2)
        entry["y_um"] = um(entry["row_y"] + row_height / 2)
kinds = sorted({entry["cell"] for cluster in clusters for entry in cluster["cells"]})
for cell in kinds:
    count = sum(1 for c in clusters for e in c["cells"] if e["cell"] == cell)
    print(f"SPARES: {cell}: {count} spares, farthest register or logic cell {farthest(cell).max():.1f} um")
print(f"SPARES: {sum(e['band_clear'] for c in clusters for e in c['cells'])} spares on a row band clear of start-net "
      f"shapes, the others with their own met1 and one access point of each pin clear of them")
print(f"SPARES: {len(clusters)} clusters ({sum(c['kind'] == 'lattice' for c in clusters)} on the lattice, "
      f"{sum(c['kind'] == 'added' for c in clusters)} added), "
      f"{sum(len(c['cells']) for c in clusters)} spare cells, {spare_area / dbu / dbu:.1f} um2")
with open(f"{out}/spares.json", "w") as handle:
    json.dump({"offset_um": [float(offset_x), float(offset_y)], "pitch_um": PITCH, "cover_um": COVER,
               "removed_fill": sorted(removed_fill), "new_fill": fill_count,
               "clusters": clusters}, handle, indent=1, default=str)
tcl("global_route -end_incremental")
tcl(f"write_db {out}/1_spares.odb")
print("SPARES: wrote 1_spares.odb")
