# Spare-cell check of a release 1.3 database
# openroad -python -exit scripts/spare_check.py, with SPARE_DATABASE, SPARE_START and SPARE_OUT set
import collections
import os
import pathlib
import re
import sys
import time

import numpy as np
import odb

LIMIT_UM = 200.0
HD = "sky130_fd_sc_hd__"
TIE = HD + "conb_1"
MIX = {"dfrbp_1": 2, "dfxtp_1": 2, "mux2_1": 1, "xor2_1": 1, "xnor2_1": 1, "a22oi_1": 1, "buf_4": 1,
       "a21oi_1": 1, "o21ai_0": 1, "nand2_1": 2, "nor2_1": 2, "clkinv_1": 2, "diode_2": 2, "conb_1": 1}
SPARE_NAME = re.compile(r"^spare_(\d{2,})_(?:tie|(\w+)_(\d+))$")
SPARE_NET = re.compile(r"^spare_(\d{2,})_")
SCAN_FLOP = re.compile(r"^" + HD + r"(sdf|sedf)")
CHUNK = 8192
LISTED = 20

started = time.time()
database = os.environ.get("SPARE_DATABASE", "")
start = os.environ.get("SPARE_START", "")
out = os.environ.get("SPARE_OUT", "")
if out:
    pathlib.Path(out).mkdir(parents=True, exist_ok=True)
    (pathlib.Path(out) / "report.txt").unlink(missing_ok=True)
lines = []
failures = []


def fail(message):
    failures.append(message)


def listed(messages, label):
    """Failures of one group, the first LISTED of them by name and the rest as a count."""
    for message in messages[:LISTED]:
        fail(message)
    if len(messages) > LISTED:
        fail(f"{len(messages) - LISTED} more {label}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_shapes(wire):
    """Wire segments as (layer, box) and vias as (via name, [(layer, box)]), in placed coordinates."""
    segments = []
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = shape.getViaXY()
                vias.append((via.getName(), [(box.getTechLayer().getName(),
                                              (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                                             for box in via.getBoxes()]))
            else:
                segments.append((shape.getTechLayer().getName(),
                                 (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return segments, vias


def check():
    if not database or not start or not out:
        fail("SPARE_DATABASE, SPARE_START and SPARE_OUT must all be set")
        return
    for path in (database, start):
        if not pathlib.Path(path).is_file():
            fail(f"no database {path}")
    if failures:
        return
    db = load(database)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    start_db = load(start)
    lines.append(f"Spare check of {database}; registers and logic cells from {start}")
    lines.append("")

    # Registers and logic cells of release 1.2
    logic_names = []
    logic_xy = []
    for inst in start_db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() == "BLOCK" or "__fill_" in name or "tapvpwrvgnd" in name or "__diode_" in name:
            continue
        box = inst.getBBox()
        logic_names.append(inst.getName())
        logic_xy.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    logic_xy = np.array(logic_xy).reshape(-1, 2)
    if not len(logic_names):
        fail(f"no register or logic cell in {start}")
        return

    # Every cell of the database, and the spares among them
    boxes = []
    masters = []
    names = []
    spares = {}
    unnamed_dont_touch = []
    for inst in block.getInsts():
        name = inst.getName()
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        masters.append(inst.getMaster().getName())
        names.append(name)
        if name.startswith("spare_") and not name.startswith("spare_fill_"):
            spares[name] = inst
        elif inst.isDoNotTouch():
            unnamed_dont_touch.append(name)
    boxes = np.array(boxes, dtype=np.int64).reshape(-1, 4)
    if not spares:
        fail("no spare cells in the database")
        return

    cluster_of = {}
    naming = []
    for name, inst in sorted(spares.items()):
        found = SPARE_NAME.match(name)
        master = inst.getMaster().getName()
        if found is None:
            naming.append(f"spare name {name} does not follow spare_NN_<cell>_<k> or spare_NN_tie")
            continue
        cluster_of[name] = found.group(1)
        if found.group(2) is None and master != TIE:
            naming.append(f"tie cell {name} is a {master}")
        elif found.group(2) is not None and HD + found.group(2) != master:
            naming.append(f"spare {name} is a {master}")
    ties = {cluster: name for name, cluster in cluster_of.items() if spares[name].getMaster().getName() == TIE}
    clusters = sorted(set(cluster_of.values()))
    if not clusters:
        fail("no spare clusters in the database")
        return

    def same_cluster_tie(net, cluster, pin=None):
        """True where the net's only driver is an output (pin, if named) of the cluster's conb_1."""
        drivers = [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
        if len(drivers) != 1 or net.getBTerms():
            return False
        inst = drivers[0].getInst()
        return (inst.getMaster().getName() == TIE and cluster_of.get(inst.getName()) == cluster
                and (pin is None or drivers[0].getMTerm().getName() == pin))

    def signal_iterms(inst):
        return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]

    # 1. Reach of every kind
    kinds = collections.defaultdict(list)
    for name, inst in spares.items():
        if name in cluster_of:
            box = inst.getBBox()
            kinds[inst.getMaster().getName()].append((name, (box.xMin() + box.xMax()) / 2 / dbu,
                                                      (box.yMin() + box.yMax()) / 2 / dbu))
    lines.append(f"1. Reach: largest Manhattan distance, centre to centre, from the {len(logic_names)} registers and "
                 f"logic cells of the start to the nearest spare of each kind, and the cells beyond the limit of "
                 f"{LIMIT_UM:.0f} um")
    lines.append(f"{'kind':<10} {'spares':>6} {'distance':>9} {'beyond':>6}  farthest cell (x, y um) and its nearest spare")
    for kind in sorted(set(kinds) | {HD + cell for cell in MIX}):
        short = kind[len(HD):] if kind.startswith(HD) else kind
        where = kinds.get(kind, [])
        if not where:
            lines.append(f"{short:<10} {0:>6} {'-':>9} {len(logic_xy):>6}")
            fail(f"distance {short}: no spare of this kind")
            continue
        points = np.array([(x, y) for _, x, y in where])
        nearest = np.empty(len(logic_xy))
        nearest_index = np.empty(len(logic_xy), dtype=np.int64)
        for first in range(0, len(logic_xy), CHUNK):
            part = logic_xy[first:first + CHUNK]
            distance = np.abs(part[:, None, 0] - points[None, :, 0]) + np.abs(part[:, None, 1] - points[None, :, 1])
            nearest_index[first:first + CHUNK] = distance.argmin(axis=1)
            nearest[first:first + CHUNK] = distance.min(axis=1)
        worst = int(nearest.argmax())
        spare = where[nearest_index[worst]][0]
        beyond = int((nearest > LIMIT_UM).sum())
        lines.append(f"{short:<10} {len(where):>6} {nearest[worst]:>6.1f} um {beyond:>6}  {logic_names[worst]} "
                     f"({logic_xy[worst, 0]:.1f}, {logic_xy[worst, 1]:.1f}), {spare}")
        if nearest[worst] > LIMIT_UM:
            fail(f"distance {short} {nearest[worst]:.1f} um over {LIMIT_UM:.0f} um at {logic_names[worst]}, "
                 f"{beyond} cells beyond")
    lines.append("")

    # 2. Tied inputs
    untied = []
    input_count = 0
    for name in sorted(cluster_of):
        inst = spares[name]
        if inst.getMaster().getName() == TIE:
            continue
        for iterm in signal_iterms(inst):
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            input_count += 1
            pin = f"{name}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if net is None:
                untied.append(f"floating input {pin}")
            elif not same_cluster_tie(net, cluster_of[name]):
                untied.append(f"input {pin} on {net.getName()}, not on a tie net of cluster {cluster_of[name]}")
    lines.append(f"2. Inputs: {input_count} spare inputs, {input_count - len(untied)} on a tie net of their own cluster")
    listed(untied, "inputs not tied")
    lines.append("")

    # 3. Output stubs
    min_area = int(round(db.getTech().findLayer("met1").getArea() * dbu * dbu))
    unstubbed = []
    output_count = 0
    for name in sorted(cluster_of):
        inst = spares[name]
        if inst.getMaster().getName() == TIE:
            continue
        for iterm in signal_iterms(inst):
            if iterm.getMTerm().getIoType() != "OUTPUT":
                continue
            output_count += 1
            pin = f"{name}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if net is None:
                unstubbed.append(f"no stub on {pin}: the output has no net")
                continue
            if len(net.getITerms()) != 1 or net.getBTerms():
                unstubbed.append(f"output {pin} net {net.getName()} has other pins")
            if net.getWire() is None:
                unstubbed.append(f"no stub on {pin}: net {net.getName()} has no wire")
                continue
            segments, vias = wire_shapes(net.getWire())
            pin_li1 = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                       for layer, rect in iterm.getGeometries() if layer.getName() == "li1"]
            on_pin = any(layer == "li1" and any(overlaps(box, rect) for rect in pin_li1)
                         for _, via_boxes in vias if any(layer == "mcon" for layer, _ in via_boxes)
                         for layer, box in via_boxes)
            # The stub is met1 of at least the layer's minimum area: a segment, or the square pad of
            # the mcon via on its own.
            met1 = [box for layer, box in segments if layer == "met1"] + \
                [box for _, via_boxes in vias for layer, box in via_boxes if layer == "met1"]
            if not any((box[2] - box[0]) * (box[3] - box[1]) >= min_area for box in met1):
                unstubbed.append(f"no stub on {pin}: net {net.getName()} has no met1 wire")
            elif not on_pin:
                unstubbed.append(f"no stub on {pin}: no mcon via of net {net.getName()} lands on the pin's li1")
    lines.append(f"3. Outputs: {output_count} spare outputs, {output_count - len(unstubbed)} alone on their net "
                 "with a met1 stub through an mcon via on the pin")
    listed(unstubbed, "outputs without a stub")
    lines.append("")

    # 4. Tie-cell padding
    rows = list(block.getRows())
    abutting = []
    crowded = set()
    for cluster in clusters:
        name = ties.get(cluster)
        if name is None:
            continue
        x0, y0, x1, y1 = spares[name].getBBox().xMin(), spares[name].getBBox().yMin(), \
            spares[name].getBBox().xMax(), spares[name].getBBox().yMax()
        row = next((row for row in rows if row.getOrigin()[1] == y0 and row.getBBox().xMin() <= x0
                    and x1 <= row.getBBox().xMax()), None)
        if row is None:
            abutting.append(f"tie cell {name} is off every row")
            crowded.add(name)
            continue
        width = row.getSite().getWidth()
        for side, site in (("inside", (x0, y0, x1, y1)), ("left", (x0 - width, y0, x0, y1)),
                           ("right", (x1, y0, x1 + width, y1))):
            hits = np.nonzero((boxes[:, 0] < site[2]) & (boxes[:, 2] > site[0]) &
                              (boxes[:, 1] < site[3]) & (boxes[:, 3] > site[1]))[0]
            for index in hits:
                if names[index] == name or "__fill_" in masters[index]:
                    continue
                where = "overlaps" if side == "inside" else f"abuts on the {side}"
                abutting.append(f"tie cell {name} {where} {names[index]} ({masters[index]})")
                crowded.add(name)
    lines.append(f"4. Tie cells: {len(ties)} conb_1 spares, {len(ties) - len(crowded)} "
                 "with only fillers or free sites beside them in their row")
    listed(abutting, "tie cells abutting")
    lines.append("")

    # 5. Scan chains and clock trees
    isolation = []
    scan = sorted({spares[name].getMaster().getName() for name in cluster_of
                   if SCAN_FLOP.match(spares[name].getMaster().getName())})
    for master in scan:
        isolation.append(f"scan flop {master} among the spares")
    # A net belongs to the cluster that its name gives, else to that of its first spare pin.
    spare_nets = {}
    for net in block.getNets():
        found = SPARE_NET.match(net.getName())
        if found and not net.getName().startswith("spare_fill_"):
            spare_nets[net.getName()] = (net, found.group(1))
    for name in sorted(cluster_of):
        for iterm in signal_iterms(spares[name]):
            net = iterm.getNet()
            if net is not None:
                spare_nets.setdefault(net.getName(), (net, cluster_of[name]))
    for net_name, (net, cluster) in sorted(spare_nets.items()):
        if net.getSigType() == "CLOCK":
            isolation.append(f"spare net {net_name} is a clock net")
        for bterm in net.getBTerms():
            isolation.append(f"spare net {net_name} reaches port {bterm.getName()}")
        for iterm in net.getITerms():
            inst = iterm.getInst().getName()
            if cluster_of.get(inst) != cluster:
                isolation.append(f"spare net {net_name} reaches {inst}/{iterm.getMTerm().getName()}, "
                                 f"outside the spares of cluster {cluster}")
    clock_pins = 0
    for name in sorted(cluster_of):
        for iterm in signal_iterms(spares[name]):
            if iterm.getMTerm().getName() != "CLK":
                continue
            clock_pins += 1
            net = iterm.getNet()
            if net is None or not same_cluster_tie(net, cluster_of[name], "LO"):
                isolation.append(f"clock pin {name}/CLK is not on the tie LO net of cluster {cluster_of[name]}")
    lines.append(f"5. Scan and clock: {len(scan)} scan masters among the spares, {len(spare_nets)} spare nets, "
                 f"{clock_pins} flop clock pins")
    listed(isolation, "scan or clock findings")
    lines.append("")

    # 6. dont_touch
    loose = [f"spare {name} lacks dont_touch" for name, inst in sorted(spares.items()) if not inst.isDoNotTouch()]
    loose += [f"spare net {name} lacks dont_touch" for name, (net, _) in sorted(spare_nets.items())
              if not net.isDoNotTouch()]
    loose += [f"dont_touch on {name}, which is not named as a spare" for name in sorted(unnamed_dont_touch)]
    lines.append(f"6. dont_touch: {len(spares)} spares and {len(spare_nets)} spare nets, "
                 f"{len(unnamed_dont_touch)} other dont_touch cells")
    listed(loose, "dont_touch findings")
    listed(naming, "naming findings")
    lines.append("")

    # 7. Counts and area
    by_kind = collections.Counter(spares[name].getMaster().getName() for name in cluster_of)
    area = {}
    for kind, count in by_kind.items():
        master = db.findMaster(kind)
        area[kind] = count * master.getWidth() * master.getHeight() / dbu / dbu
    tie_count = by_kind.get(TIE, 0)
    cell_count = sum(by_kind.values()) - tie_count
    tie_area = area.get(TIE, 0.0)
    cell_area = sum(area.values()) - tie_area
    lines.append(f"7. Counts: {len(clusters)} clusters; {cell_count} spare cells ({cell_area:.1f} um2), "
                 f"{tie_count} tie cells ({tie_area:.1f} um2), {cell_count + tie_count} in all "
                 f"({cell_area + tie_area:.1f} um2)")
    lines.append(f"{'kind':<10} {'count':>6} {'area um2':>10}")
    for kind in sorted(by_kind):
        lines.append(f"{kind[len(HD):]:<10} {by_kind[kind]:>6} {area[kind]:>10.1f}")
    members = collections.defaultdict(collections.Counter)
    for name in cluster_of:
        members[cluster_of[name]][spares[name].getMaster().getName()[len(HD):]] += 1
    mix = [f"cluster {cluster} holds {dict(sorted(members[cluster].items()))}, not the mix of one cluster"
           for cluster in clusters if members[cluster] != collections.Counter(MIX)]
    listed(mix, "clusters off the mix")
    routed = sum(1 for cluster in clusters for suffix in ("_lo", "_hi")
                 if block.findNet(f"spare_{cluster}{suffix}") is not None
                 and block.findNet(f"spare_{cluster}{suffix}").getWire() is not None)
    lines.append(f"tie nets with a routed wire: {routed} of {2 * len(clusters)}")
    lines.append("")


try:
    check()
except Exception as error:
    fail(f"the check stopped: {type(error).__name__}: {error}")

for message in failures:
    lines.append(f"FAIL {message}")
lines.append(f"checked in {time.time() - started:.0f} s")
lines.append(f"SPARE CHECK FAIL {failures[0]}" if failures else "SPARE CHECK PASS")
text = "\n".join(lines) + "\n"
if out:
    (pathlib.Path(out) / "report.txt").write_text(text)
print(text, end="")
sys.exit(1 if failures else 0)
