# One fault planted in a copy of a spares database for scripts/spare_check.py
# openroad -python -exit tests/faults/spare_faults.py, with SPARE_DATABASE, SPARE_FAULT and SPARE_FAULT_OUT set
import collections
import os
import pathlib
import re

import numpy as np
import odb

LIMIT_UM = 200.0
HD = "sky130_fd_sc_hd__"
TIE = HD + "conb_1"
FILL_1 = HD + "fill_1"
SPARE_NAME = re.compile(r"^spare_(\d{2,})_")
CHUNK = 8192

database = os.environ["SPARE_DATABASE"]
fault = os.environ["SPARE_FAULT"]
target = os.environ["SPARE_FAULT_OUT"]
if fault not in ("cluster", "floating", "stub", "abut"):
    raise SystemExit(f"SPARE FAULT: unknown fault {fault}; one of cluster, floating, stub, abut")
if not pathlib.Path(database).is_file():
    raise SystemExit(f"SPARE FAULT: no database {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
spares = {}
for inst in block.getInsts():
    found = SPARE_NAME.match(inst.getName())
    if found and not inst.getName().startswith("spare_fill_"):
        spares[inst.getName()] = (inst, found.group(1))
if not spares:
    raise SystemExit(f"SPARE FAULT: no spares in {database}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def edit(thing, change):
    """Apply change with dont_touch cleared, since odb refuses edits of a dont_touch cell or net."""
    held = thing.isDoNotTouch()
    thing.setDoNotTouch(False)
    change()
    thing.setDoNotTouch(held)


def remove_cluster():
    logic = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().getType() == "BLOCK" or "__fill_" in name or "tapvpwrvgnd" in name or \
                "__diode_" in name or inst.getName().startswith("spare_"):
            continue
        logic.append(centre(inst))
    logic = np.array(logic)
    clusters = sorted({cluster for _, cluster in spares.values()})
    index = {cluster: number for number, cluster in enumerate(clusters)}

    # Interior clusters
    # A cluster counts as interior where its cells' mean centre lies at least the limit inside the core.
    core = block.getCoreArea()
    x0, y0, x1, y1 = core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu
    members = collections.defaultdict(list)
    for inst, cluster in spares.values():
        members[cluster].append(centre(inst))
    middle = {cluster: np.mean(points, axis=0) for cluster, points in members.items()}
    interior = [cluster for cluster in clusters
                if min(middle[cluster][0] - x0, x1 - middle[cluster][0], middle[cluster][1] - y0,
                       y1 - middle[cluster][1]) >= LIMIT_UM]
    if not interior:
        raise SystemExit("SPARE FAULT: no interior cluster")

    # New distance of each kind with one cluster gone
    # Per cell: the nearest cluster holding the kind and the distance to the next nearest one. A
    # cluster's new distance is the largest next-nearest distance of the cells nearest to it that are
    # within the limit now; cells already beyond it are left out, so that the fault is one of its own.
    worst = np.zeros(len(clusters))
    worst_kind = [""] * len(clusters)
    pushed = np.zeros(len(clusters), dtype=np.int64)
    kinds = collections.defaultdict(list)
    for inst, cluster in spares.values():
        kinds[inst.getMaster().getName()].append((index[cluster],) + centre(inst))
    for kind, where in sorted(kinds.items()):
        where = np.array(sorted(where))
        holders = np.unique(where[:, 0]).astype(int)
        if len(holders) < 2:
            continue
        starts = np.searchsorted(where[:, 0], holders)
        first = np.empty(len(logic))
        second = np.empty(len(logic))
        owner = np.empty(len(logic), dtype=np.int64)
        for begin in range(0, len(logic), CHUNK):
            part = logic[begin:begin + CHUNK]
            distance = np.abs(part[:, None, 0] - where[None, :, 1]) + np.abs(part[:, None, 1] - where[None, :, 2])
            by_cluster = np.minimum.reduceat(distance, starts, axis=1)
            order = np.argsort(by_cluster, axis=1)[:, :2]
            rows = np.arange(len(part))
            first[begin:begin + CHUNK] = by_cluster[rows, order[:, 0]]
            second[begin:begin + CHUNK] = by_cluster[rows, order[:, 1]]
            owner[begin:begin + CHUNK] = holders[order[:, 0]]
        within = first <= LIMIT_UM
        lost = np.zeros(len(clusters))
        np.maximum.at(lost, owner[within], second[within])
        count = np.bincount(owner[within & (second > LIMIT_UM)], minlength=len(clusters))
        for number in range(len(clusters)):
            if lost[number] > worst[number]:
                worst[number] = lost[number]
                worst_kind[number] = kind[len(HD):]
            pushed[number] = max(pushed[number], count[number])
    chosen = max(interior, key=lambda cluster: worst[index[cluster]])
    distance = worst[index[chosen]]
    if distance <= LIMIT_UM:
        raise SystemExit(f"SPARE FAULT: removing cluster {chosen} leaves every cell within {LIMIT_UM:.0f} um "
                         f"({distance:.1f} um), so no interior cluster fault can be planted")

    # The nets lose dont_touch first, since destroying a cell disconnects its pins.
    names = sorted(name for name, (_, cluster) in spares.items() if cluster == chosen)
    nets = [net for net in block.getNets() if net.getName().startswith(f"spare_{chosen}_")]
    for net in nets:
        net.setDoNotTouch(False)
    for name in names:
        inst = spares[name][0]
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in nets:
        odb.dbNet_destroy(net)
    print(f"SPARE FAULT cluster: removed cluster {chosen} ({len(names)} cells, {len(nets)} nets), the interior "
          f"cluster whose removal gives the largest new distance: {distance:.1f} um for {worst_kind[index[chosen]]} "
          f"(limit {LIMIT_UM:.0f} um); up to {pushed[index[chosen]]} cells of one kind go from within the limit to "
          f"beyond it; its sites are left empty")


def float_input():
    name = next(name for name, (inst, _) in sorted(spares.items()) if inst.getMaster().getName() == HD + "dfrbp_1")
    inst = spares[name][0]
    iterm = inst.findITerm("D")
    net = iterm.getNet()
    if net is None:
        raise SystemExit(f"SPARE FAULT: {name}/D has no net to begin with")
    edit(inst, lambda: edit(net, iterm.disconnect))
    if iterm.getNet() is not None:
        raise SystemExit(f"SPARE FAULT: {name}/D is still on {iterm.getNet().getName()}")
    print(f"SPARE FAULT floating: disconnected {name}/D from {net.getName()}; the pin has no net")


def destroy_stub():
    name = next(name for name, (inst, _) in sorted(spares.items()) if inst.getMaster().getName() == HD + "buf_4")
    iterm = spares[name][0].findITerm("X")
    net = iterm.getNet()
    if net is None or net.getWire() is None:
        raise SystemExit(f"SPARE FAULT: {name}/X has no stub to destroy")
    edit(net, lambda: odb.dbWire_destroy(net.getWire()))
    if net.getWire() is not None:
        raise SystemExit(f"SPARE FAULT: {net.getName()} still has a wire")
    print(f"SPARE FAULT stub: destroyed the wire of {net.getName()} ({name}/X); the net keeps its pin")


def abut_tie():
    # Nearest non-filler cell in the tie cell's row, either side
    # Only cells of the tie cell's own row segment count, so that the move never crosses a macro.
    rows = list(block.getRows())
    cells = collections.defaultdict(list)
    for inst in block.getInsts():
        box = inst.getBBox()
        cells[box.yMin()].append((box.xMin(), box.xMax(), inst.getName(), inst.getMaster().getName(), inst))
    best = None
    for name, (inst, _) in sorted(spares.items()):
        if inst.getMaster().getName() != TIE:
            continue
        box = inst.getBBox()
        row = next(row for row in rows if row.getOrigin()[1] == box.yMin() and row.getBBox().xMin() <= box.xMin()
                   and box.xMax() <= row.getBBox().xMax())
        width = row.getSite().getWidth()
        row_cells = [cell for cell in cells[box.yMin()] if cell[2] != name and "__fill_" not in cell[3]
                     and row.getBBox().xMin() <= cell[0] and cell[1] <= row.getBBox().xMax()]
        left = [cell for cell in row_cells if cell[1] <= box.xMin()]
        right = [cell for cell in row_cells if cell[0] >= box.xMax()]
        for side, found in (("left", max(left, key=lambda cell: cell[1], default=None)),
                            ("right", min(right, key=lambda cell: cell[0], default=None))):
            if found is None:
                continue
            gap = (box.xMin() - found[1] if side == "left" else found[0] - box.xMax()) // width
            if best is None or gap < best[0]:
                best = (gap, name, side, found, width)
    if best is None:
        raise SystemExit("SPARE FAULT: no tie cell has a non-filler cell in its row")
    sites, name, side, neighbour, width = best
    inst = spares[name][0]
    old = (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax())
    shift = -sites * width if side == "left" else sites * width
    moved = (old[0] + shift, old[2] + shift)

    # Fillers under the new place go, and fill_1 cells take the sites that the tie cell leaves.
    removed = []
    for x0, x1, other, master, other_inst in cells[old[1]]:
        if other != name and "__fill_" in master and x0 < moved[1] and x1 > moved[0]:
            removed.append(other)
            odb.dbInst_destroy(other_inst)
    x, y = inst.getLocation()
    edit(inst, lambda: inst.setLocation(x + shift, y))
    fill = db.findMaster(FILL_1)
    held = [(x0, x1) for x0, x1, other, _, _ in cells[old[1]] if other not in removed and other != name] + [moved]
    vacated = [site_x for site_x in range(min(old[0], moved[0]), max(old[2], moved[1]), width)
               if not any(x0 < site_x + width and site_x < x1 for x0, x1 in held)]
    for number, site_x in enumerate(vacated):
        filler = odb.dbInst_create(block, fill, f"fault_fill_{number}")
        filler.setOrient(inst.getOrient())
        filler.setLocation(site_x, y)
        filler.setPlacementStatus("PLACED")
    print(f"SPARE FAULT abut: moved {name} {sites} site(s) to the {side} onto the sites of {len(removed)} filler(s) "
          f"({', '.join(removed)}), so that it abuts {neighbour[2]} ({neighbour[3]}); "
          f"{len(vacated)} fill_1 cells take the sites it left")


{"cluster": remove_cluster, "floating": float_input, "stub": destroy_stub, "abut": abut_tie}[fault]()
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, target)
print(f"SPARE FAULT: wrote {target}")
