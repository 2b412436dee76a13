# Release 1.3, step 2: the spares' tie nets routed in a scratch copy of the database, with every start
# net held. Run as: FLOW_OUT=build/spares openroad -python -exit flow/spares_route.py
#
# The detailed router reroutes any net that it reads, neighbours and clock trunks included, so in this
# scratch session every routed net but the tie nets is held as special wiring, exactly as it lies, and
# loses its global-route guides. The tie nets' routed wires are written, opcode by opcode, to spares_routes.json for flow/spares_splice.py, and the scratch database is not kept.
import json
import os

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
TIE_SUFFIXES = ("_lo", "_hi")


def fail(message):
    raise SystemExit(f"SPARES ROUTE: {message}")


tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::spares_message") != "0":
        fail(f"{command} failed: {design.evalTclString('set ::spares_message')}")
    return design.evalTclString("set ::spares_message")


tcl("source flow/settings.tcl")
tcl("source flow/late_settings.tcl")
tcl("source flow/checks.tcl")
tcl(f"read_db {out}/1_spares.odb")
block = design.getBlock()
dbu = block.getDataBase().getTech().getDbUnitsPerMicron()
plan = json.load(open(f"{out}/spares.json"))

tie_names = {cluster["name"] + suffix for cluster in plan["clusters"] for suffix in TIE_SUFFIXES}
for name in sorted(tie_names):
    if block.findNet(name) is None:
        fail(f"no tie net {name}")

# Every other routed net becomes special, with each of its wire's segments and vias as special wiring.
# The router neither routes nor moves special nets, and it still knows their pins and metal as theirs.
for net in block.getNets():
    net.setDoNotTouch(False)
    net.clearGuides()
held = 0
shapes = 0
for net in list(block.getNets()):
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in tie_names or wire is None:
        continue
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                boxes.append(("via", shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia(), x, y))
            else:
                boxes.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    odb.dbWire_destroy(wire)
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for box in boxes:
        if box[0] == "via":
            odb.dbSBox_create(swire, box[1], box[2], box[3], "NONE")
        else:
            odb.dbSBox_create(swire, box[1], box[2], box[3], box[4], box[5], "NONE")
    held += 1
    shapes += len(boxes)
print(f"SPARES ROUTE: {held} start nets held as special wiring ({shapes} shapes)")

tcl("set_thread_count $route_threads")
tcl("set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max")
tcl("global_route -verbose")
tcl("utl::teeStringBegin")
tcl(f"detailed_route -droute_end_iter $route_end_iteration -verbose 1 -output_drc {out}/reports/spares_route_drc.rpt")
tcl("set ::spares_route_log [utl::teeStringEnd]")
tcl("check_route_violations $::spares_route_log")
antennas = int(tcl(f"check_antennas -report_file {out}/reports/spares_route_antenna.rpt"))
print(f"SPARES ROUTE: antenna violations on the tie nets: {antennas}")
if antennas:
    fail(f"{antennas} tie nets break an antenna rule")

# The routed wires, opcode by opcode
OPS = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
       odb.dbWireDecoder.VWIRE: "vwire", odb.dbWireDecoder.POINT: "point", odb.dbWireDecoder.POINT_EXT: "point_ext",
       odb.dbWireDecoder.VIA: "via", odb.dbWireDecoder.TECH_VIA: "tech_via", odb.dbWireDecoder.RECT: "rect",
       odb.dbWireDecoder.ITERM: "iterm", odb.dbWireDecoder.BTERM: "bterm", odb.dbWireDecoder.RULE: "rule",
       odb.dbWireDecoder.END_DECODE: "end"}
routes = {}
block_vias = {}
for name in sorted(tie_names):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        fail(f"the router left {name} without a wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        code = decoder.next()
        op = OPS.get(code)
        if op is None:
            fail(f"unknown wire opcode {code} on {name}")
        if op == "end":
            break
        if op == "path":
            ops.append([op, decoder.getLayer().getName(), str(decoder.getWireType())])
        elif op == "junction":
            ops.append([op, decoder.getJunctionValue(), decoder.getLayer().getName(), str(decoder.getWireType())])
        elif op in ("point", "point_ext"):
            point = decoder.getPoint() if op == "point" else decoder.getPoint_ext()
            ops.append([op, decoder.getJunctionId()] + list(point))
        elif op == "tech_via":
            ops.append([op, decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif op == "via":
            via = decoder.getVia()
            ops.append([op, decoder.getJunctionId(), via.getName()])
            block_vias[via.getName()] = [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                                         for box in via.getBoxes()]
        elif op == "rect":
            ops.append([op] + list(decoder.getRect()))
        elif op == "iterm":
            iterm = decoder.getITerm()
            ops.append([op, iterm.getInst().getName(), iterm.getMTerm().getName()])
        else:
            fail(f"wire opcode {op} on {name} is not copied by this step")
    routes[name] = ops
json.dump({"routes": routes, "block_vias": block_vias}, open(f"{out}/spares_routes.json", "w"), indent=0)
print(f"SPARES ROUTE: {len(routes)} tie nets routed, {sum(len(ops) for ops in routes.values())} wire opcodes written")
