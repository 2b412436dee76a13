#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan rules.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py [DATABASE [START]]

START is the netlist's database before the floorplan (2_scan.odb, synthesized and scan cells), whose
cells and macros over the core give the starting utilization. A grade's flow names its settings file
in FLOW_GRADE_SETTINGS, and its values are read over the flow's.
"""
import fnmatch
import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

root = pathlib.Path(__file__).resolve().parent.parent
database = sys.argv[1] if len(sys.argv) > 1 else "build/flow/5_global_place.odb"
start = sys.argv[2] if len(sys.argv) > 2 else str(pathlib.Path(database).parent / "2_scan.odb")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings():
    values = {}
    text = (root / "flow/settings.tcl").read_text()
    grade = os.environ.get("FLOW_GRADE_SETTINGS", "")
    if grade:
        text += "\n" + (root / grade).read_text()
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        values[name] = value.strip().strip("{}").strip()
    return values


def scan_chain_clocks(count):
    text = (root / "constraints/karisimbi_eq_common.sdc").read_text()
    found = re.search(r"lrepeat \[expr \{\$chain_count - (\d+)\}\] (\w+)\] \{([^}]*)\}", text)
    others = found.group(3).split()
    return [found.group(2)] * (count - int(found.group(1))) + others


def scan_chain_ports():
    package = root / "rtl/keq_pkg.sv"
    for name in os.environ.get("FLOW_RTL", "").split():
        if name.endswith("/keq_pkg.sv"):
            package = root / name
    text = package.read_text()
    return int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", text).group(1))


setting = settings()
channel = float(setting["macro_channel"])
keepout = float(setting["macro_keepout"])
trunk_gap = float(setting["trunk_gap_min"])

tech = Tech()
design = Design(tech)
if not pathlib.Path(database).is_file():
    sys.exit(f"FAIL no database {database}")
design.readDb(database)
block = design.getBlock()
dbu = block.getDefUnits()


def um(value):
    return value / dbu


core = block.getCoreArea()
core_box = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
core_width = core_box[2] - core_box[0]
core_height = core_box[3] - core_box[1]
middle = (core_box[0] + core_box[2]) / 2
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]


def box_of(inst):
    box = inst.getBBox()
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


# Settings of the flow
if setting["core_utilization"] != "0.46":
    fail(f"core_utilization is {setting['core_utilization']}, the floorplan's is 0.46")
if setting["core_aspect"] != "1.4":
    fail(f"core_aspect is {setting['core_aspect']}, the floorplan's is 1.4")
if channel < 40:
    fail(f"macro_channel is {channel} um, under 40")
if trunk_gap < 80:
    fail(f"trunk_gap_min is {trunk_gap} um, under 80")
if (setting["signal_layer_min"], setting["signal_layer_max"]) != ("met1", "met4"):
    fail("signals must route on met1 to met4")

# Outline and utilization
# The outline is the frozen RTL's: a 2,739.76 x 1,966.56 um die around a 2,714.92 x 1,939.36 um core.
die = block.getDieArea()
die_box = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
for name, drawn, fixed in (
    ("die", die_box, (0.0, 0.0, 2739.76, 1966.56)),
    ("core", core_box, (12.42, 13.60, 2727.34, 1952.96)),
):
    if any(abs(a - b) > 0.001 for a, b in zip(drawn, fixed)):
        fail(f"{name} {drawn} is not the fixed outline {fixed}")
if die_box[2] * die_box[3] > 5388000:
    fail(f"die area {die_box[2] * die_box[3]:.0f} um2 over 5,388,000 um2")
aspect = core_width / core_height
if abs(aspect - 1.4) > 0.01:
    fail(f"core aspect {aspect:.3f}, not 1.4")
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
cell_area = sum(
    um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
    for inst in insts
    if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"
)
utilization = (cell_area + macro_area) / (core_width * core_height)
print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.3f}")
if not 0.45 <= utilization <= 0.60:
    fail(f"utilization {utilization:.3f} outside 0.45 to 0.60")

# Starting utilization: the synthesized and scan cells of the netlist before the floorplan, and the
# macros, over the core
start_limit = float(setting["start_utilization_max"])
if not pathlib.Path(start).is_file():
    fail(f"no start database {start}")
else:
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, start)
    start_block = start_db.getChip().getBlock()
    start_dbu = start_block.getDefUnits()
    start_cells = 0.0
    start_macros = 0.0
    for inst in start_block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / start_dbu / start_dbu
        if master.isBlock():
            start_macros += area
        else:
            start_cells += area
    start_utilization = (start_cells + start_macros) / (core_width * core_height)
    print(f"start: cells {start_cells:.0f} um2, macros {start_macros:.0f} um2, "
          f"utilization {100 * start_utilization:.2f}% (limit below {100 * start_limit:.1f}%)")
    if start_utilization >= start_limit:
        fail(f"starting utilization {100 * start_utilization:.2f}% is not below {100 * start_limit:.1f}%")

# Macros: all eight, inside the core with their channels, apart, fixed in place
expected = {
    "*u_bank0.u_sram": "row_a", "*u_bank1.u_sram": "row_a", "*u_bank2.u_sram": "row_a", "*u_bank3.u_sram": "row_a",
    "*u_coef_re.u_sram": "row_b", "*u_coef_im.u_sram": "row_b", "*u_spectra.u_sram": "row_b",
    "*u_overlap.u_sram": "band",
}
role = {}
for pattern, place in expected.items():
    found = [m for m in macros if fnmatch.fnmatch(m.getName(), pattern)]
    if len(found) != 1:
        fail(f"{len(found)} macros match {pattern}")
    else:
        role[found[0].getName()] = place
if len(macros) != len(expected):
    fail(f"{len(macros)} macros, the floorplan has {len(expected)}")
for index, macro in enumerate(macros):
    box = box_of(macro)
    if not macro.isFixed() and macro.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
        fail(f"{macro.getName()} is not fixed in place")
    if not inside(grow(box, channel), core_box):
        fail(f"{macro.getName()}: its {channel:.0f} um channel leaves the core")
    for other in macros[index + 1:]:
        if overlap(grow(box, channel / 2), grow(box_of(other), channel / 2)):
            fail(f"{macro.getName()} and {other.getName()} are less than {channel:.0f} um apart")

# Rows A and B and the band between them
row_a = [m for m in macros if role.get(m.getName()) == "row_a"]
row_b = [m for m in macros if role.get(m.getName()) == "row_b"]
band = [m for m in macros if role.get(m.getName()) == "band"]
if row_a and row_b and band:
    if min(box_of(m)[1] for m in row_a) <= max(box_of(m)[3] for m in band):
        fail("row A does not lie above the band")
    if max(box_of(m)[3] for m in row_b) >= min(box_of(m)[1] for m in band):
        fail("row B does not lie below the band")
    names = [m.getName() for m in sorted(row_a, key=lambda m: box_of(m)[0])]
    if [re.search(r"u_bank(\d)", name).group(1) for name in names] != ["0", "1", "2", "3"]:
        fail(f"row A is not bank 0 to 3 from west to east: {names}")
    if box_of(band[0])[0] > core_box[0] + core_width / 4:
        fail("the overlap buffer is not at the west end of the band")

# Clock trunk: a gap at mid-width through row B, clear of every macro channel
trunk = (middle - trunk_gap / 2, core_box[1], middle + trunk_gap / 2, core_box[3])
for macro in row_b:
    if overlap(grow(box_of(macro), channel), trunk):
        fail(f"{macro.getName()} or its channel lies in the {trunk_gap:.0f} um trunk gap at mid-width")

# Pin sides of each macro as placed
def facing(macro, pin_prefix):
    box = box_of(macro)
    sides = set()
    for iterm in macro.getITerms():
        name = iterm.getMTerm().getName()
        if not name.startswith(pin_prefix + "["):
            continue
        pin = iterm.getBBox()
        x = (um(pin.xMin()) + um(pin.xMax())) / 2
        y = (um(pin.yMin()) + um(pin.yMax())) / 2
        distance = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        sides.add(min(distance, key=distance.get))
    return sides


# Row A's banks face the band with their read data (MX) or with their write data (R0)
bank_sides = {"MX": {"dout1": {"south"}, "din0": {"north"}}, "R0": {"dout1": {"north"}, "din0": {"south"}}}
if setting["bank_orientation"] not in bank_sides:
    fail(f"bank_orientation {setting['bank_orientation']} is neither MX nor R0")
rules = {
    "row_a": bank_sides.get(setting["bank_orientation"], bank_sides["MX"]),
    "row_b": {"dout1": {"north"}, "din0": {"south"}},
    "band": {"dout1": {"north"}, "din0": {"south"}},
}
for macro in macros:
    for pins, sides in rules.get(role.get(macro.getName()), {}).items():
        found = facing(macro, pins)
        if found != sides:
            fail(f"{macro.getName()} ({macro.getOrient()}): {pins} faces {sorted(found)}, should face {sorted(sides)}")

# Keep-outs: rows clear of every macro, soft blockages in the channels between neighbours
crowded = {}
for row in block.getRows():
    bound = row.getBBox()
    box = (um(bound.xMin()), um(bound.yMin()), um(bound.xMax()), um(bound.yMax()))
    for macro in macros:
        if overlap(box, grow(box_of(macro), keepout - 0.01)):
            crowded[macro.getName()] = crowded.get(macro.getName(), 0) + 1
for name, count in crowded.items():
    fail(f"{count} rows run within {keepout} um of {name}")
soft = []
for blockage in block.getBlockages():
    bound = blockage.getBBox()
    if blockage.isSoft():
        soft.append((um(bound.xMin()), um(bound.yMin()), um(bound.xMax()), um(bound.yMax())))
for left in macros:
    for right in macros:
        a, b = box_of(left), box_of(right)
        gap = b[0] - a[2]
        if 0 < gap < 4 * channel and min(a[3], b[3]) > max(a[1], b[1]):
            mouth = (a[2] + 1, max(a[1], b[1]) + 1, b[0] - 1, min(a[3], b[3]) - 1)
            if not any(inside(mouth, s) for s in soft):
                fail(f"no soft blockage in the channel between {left.getName()} and {right.getName()}")
row_origins = {um(row.getOrigin()[1]) for row in block.getRows()}
cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all(um(inst.getLocation()[1]) in row_origins for inst in cells)
if not legal:
    print("cells are not legalized yet: their keep-outs are judged by the rows")
for inst in cells if legal else []:
    box = box_of(inst)
    for macro in macros:
        if overlap(box, grow(box_of(macro), keepout - 0.01)):
            fail(f"{inst.getName()} is placed within {keepout} um of {macro.getName()}")
            break

# Block pins: side per interface, and layers
die = block.getDieArea()
die_box = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
pin_sides = [
    ("fe_t*", "west", None),
    ("sym_*", "east", None),
    ("axil_*", "north", None),
    ("core_clk", "south", 10.0),
    ("*_clk", "south", 100.0),
    ("*_rst_n", "south", 100.0),
    ("pm_*", "south", 100.0),
    ("test_mode", "south", 400.0),
    ("scan_*", "south", 400.0),
]
signal_layers = {"met1", "met2", "met3", "met4"}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != "met5":
                    fail(f"supply pin {name} on {box.getTechLayer().getName()}, not met5")
                x = (um(box.xMin()) + um(box.xMax())) / 2
                if min(x - die_box[0], die_box[2] - x) > 1.0:
                    fail(f"supply pin {name} is not on the west or east edge")
        continue
    rule = next((r for r in pin_sides if fnmatch.fnmatch(name, r[0])), None)
    if rule is None:
        fail(f"pin {name} belongs to no interface")
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer not in signal_layers:
                fail(f"pin {name} on {layer}")
            x = (um(box.xMin()) + um(box.xMax())) / 2
            y = (um(box.yMin()) + um(box.yMax())) / 2
            distance = {"west": x - die_box[0], "east": die_box[2] - x, "south": y - die_box[1], "north": die_box[3] - y}
            side = min(distance, key=distance.get)
            if side != rule[1]:
                fail(f"pin {name} on the {side} edge, its interface is on the {rule[1]}")
            if rule[2] is not None and abs(x - middle) > rule[2]:
                fail(f"pin {name} is {abs(x - middle):.0f} um from the middle of the south edge")

# Signal wires, where routed, stay on met1 to met4
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in signal_layers:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break

# Scan chains: from each scan_in to its scan_out, one clock domain, at most 600 flops
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        follow = [i for i in driver.getInst().getITerms()
                  if i.isInputSignal() and i.getMTerm().getName() in ("A", "CLK")]
        if not follow:
            return None
        net = follow[0].getNet()
    return None


def flop_clock(inst):
    pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    return clock_port(pin) if pin else None


scan_flops = {inst.getName(): inst for inst in insts if inst.findITerm("SCD") is not None}
domain = {name: flop_clock(inst) for name, inst in scan_flops.items()}


def first_stage(inst):
    """Data straight from another domain's flop, a port or a constant, through buffers at most."""
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if list(net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None:
            return False
        source = driver.getInst()
        master = source.getMaster().getName()
        if source.getName() in domain:
            return domain[source.getName()] != domain[inst.getName()]
        if "conb" in master:
            return True
        if not re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", master):
            return False
        net = source.findITerm("A").getNet()
    return False


ports = len([b for b in block.getBTerms() if b.getName().startswith("scan_in[")])
if ports != scan_chain_ports():
    fail(f"{ports} scan_in ports, SCAN_CHAINS is {scan_chain_ports()}")
clocks = scan_chain_clocks(ports)


def scan_loads(net):
    """Scan inputs and ports that a net reaches, through the buffers that repair put in."""
    loads, ports, frontier, seen = [], [], [net], set()
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                loads.append(iterm)
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", master):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    frontier.append(output)
    return loads, ports
chained = set()
for chain, clock in enumerate(clocks):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        fail(f"chain {chain} has no scan ports")
        continue
    members = []
    net = scan_in.getNet()
    ends = []
    while net is not None:
        loads, ends = scan_loads(net)
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if inst.getName() in chained:
            fail(f"chain {chain} loops at {inst.getName()}")
            break
        members.append(inst)
        chained.add(inst.getName())
        net = inst.findITerm("Q").getNet()
    if scan_out.getName() not in ends:
        fail(f"chain {chain} does not reach scan_out[{chain}] after {len(members)} flops")
    if len(members) > 600:
        fail(f"chain {chain} has {len(members)} flops, over 600")
    domains = {domain[m.getName()] for m in members}
    if domains != {clock}:
        fail(f"chain {chain} is clocked by {sorted(d or '?' for d in domains)}, the constraints give {clock}")
    if members and first_stage(members[-1]):
        fail(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
    print(f"chain {chain:2d}: {clock:8s} {len(members):4d} flops")
missing = set(scan_flops) - chained
if missing:
    fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
if not scan_flops:
    fail("the design has no scan flops")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
