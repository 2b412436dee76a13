# Pin access of a spare cell, shared by flow/spares_place.py and flow/spares_splice.py
import numpy as np

SPACING = 140
TRACK_PITCH = 340
TRACK_OFFSET = 170
LI1_PITCH = 460
LI1_OFFSET = 230
RAIL_HALF = 240


def gap(a, b):
    """Edge-to-edge distance of two boxes (negative where they overlap)."""
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def flip(box, width, height, orient):
    """A box of the cell's own frame in the frame of the placed cell (lower-left corner at 0, 0)."""
    x0, y0, x1, y1 = box
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (x0, y0, x1, y1)


# Orientations that a row of each orientation takes: its own, and that mirrored about the y axis
ROW_ORIENTS = {"R0": ("R0", "MY"), "MX": ("MX", "R180")}


class CellViews:
    """A cell's own met1 keep-out and, for each signal pin, its access points (cost, x, y, end, met1).

    An access point is an mcon (L1M1_PR) on a pin's li1, on a met1 track clear of the rails, and on an
    li1 track or the pin's centre line. An output's access point carries its stub as well: one met1
    track pitch of wire, up or down. Points are kept only where their met1 keeps the met1 spacing from
    the cell's own met1 of other pins and obstructions, and their cut the mcon spacing from the cell's
    own mcons. Coordinates are relative to the cell's lower-left corner, in the row's orientation.
    """

    def __init__(self, tech):
        self.via = tech.findVia("L1M1_PR")
        self.via_boxes = {box.getTechLayer().getName(): (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in self.via.getBoxes()}
        self.wire_half = tech.findLayer("met1").getWidth() // 2
        self.mcon_spacing = tech.findLayer("mcon").getSpacing()
        self.views = {}

    def __call__(self, master, orient):
        key = (master.getName(), orient)
        if key not in self.views:
            self.views[key] = self.build(master, orient)
        return self.views[key]

    def build(self, master, orient):
        via_boxes = self.via_boxes
        height = master.getHeight()
        width = master.getWidth()
        pins = {}
        own = {"met1": [], "mcon": []}
        for term in master.getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in term.getMPins():
                for box in mpin.getGeometry():
                    name = box.getTechLayer().getName()
                    rect = flip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), width, height, orient)
                    pins.setdefault(term.getName(), {"output": term.getIoType() == "OUTPUT", "li1": [], "met1": [], "mcon": []})
                    if name in ("li1", "met1", "mcon"):
                        pins[term.getName()][name].append(rect)
        for box in master.getObstructions():
            name = box.getTechLayer().getName()
            if name in own:
                own[name].append(flip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), width, height, orient))
        rails = [(-1000, -RAIL_HALF, width + 1000, RAIL_HALF), (-1000, height - RAIL_HALF, width + 1000, height + RAIL_HALF)]
        access = {}
        for pin, shapes in pins.items():
            other_met1 = own["met1"] + [r for p, o in pins.items() if p != pin for r in o["met1"]]
            other_mcon = own["mcon"] + [r for p, o in pins.items() if p != pin for r in o["mcon"]]
            points = []
            for rect in shapes["li1"]:
                xs = {(rect[0] + rect[2]) // 2} | {x for x in range(rect[0], rect[2] + 1) if (x - LI1_OFFSET) % LI1_PITCH == 0}
                for x in sorted(xs):
                    for y in range(TRACK_OFFSET, height, TRACK_PITCH):
                        li = (x + via_boxes["li1"][0], y + via_boxes["li1"][1], x + via_boxes["li1"][2], y + via_boxes["li1"][3])
                        if not any(r[0] <= li[0] and li[2] <= r[2] and r[1] <= li[1] and li[3] <= r[3] for r in shapes["li1"]):
                            continue
                        cut = (x + via_boxes["mcon"][0], y + via_boxes["mcon"][1], x + via_boxes["mcon"][2], y + via_boxes["mcon"][3])
                        pad = (x + via_boxes["met1"][0], y + via_boxes["met1"][1], x + via_boxes["met1"][2], y + via_boxes["met1"][3])
                        if any(gap(cut, r) < self.mcon_spacing for r in other_mcon):
                            continue
                        ends = (y + TRACK_PITCH, y - TRACK_PITCH) if shapes["output"] else (None,)
                        for end in ends:
                            metal = [pad]
                            if end is not None:
                                metal.append((x - self.wire_half, min(y, end) - self.wire_half,
                                              x + self.wire_half, max(y, end) + self.wire_half))
                            if any(gap(m, r) < SPACING for m in metal for r in other_met1 + rails):
                                continue
                            centre = height // 2
                            cost = abs(y - centre) + (abs(end - centre) if end is not None else 0) + \
                                (0 if (x - LI1_OFFSET) % LI1_PITCH == 0 else 100)
                            points.append((cost, x, y, end, metal, cut))
            points.sort(key=lambda point: point[:4])
            if shapes["output"] and not points:
                raise SystemExit(f"SPARES: {master.getName()}/{pin} has no access point for a met1 stub")
            access[pin] = points
        keep = [grown(r, SPACING) for r in own["met1"]] + [grown(r, SPACING) for o in pins.values() for r in o["met1"]]
        return np.array(keep, dtype=np.int64).reshape(-1, 4), access


def touches(metal, boxes, x, y=0):
    """True where a shape of metal (x0, y0, x1, y1 columns) comes within the spacing of a box at (x, y)."""
    for x0, y0, x1, y1 in boxes:
        if np.any((metal[:, 0] < x + x1 + SPACING) & (metal[:, 2] > x + x0 - SPACING) &
                  (metal[:, 1] < y + y1 + SPACING) & (metal[:, 3] > y + y0 - SPACING)):
            return True
    return False
