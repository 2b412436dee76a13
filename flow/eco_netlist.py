# Functional ECO: the fan-in cones of the registers that the patched RTL changes, copied into the
# signed-off database. Run as: openroad -python -exit flow/eco_netlist.py
#
# Gate and net names differ between two syntheses, while register and port names match. Every net of
# both synthesized netlists gets a structural signature (its driver cell and the signatures of that
# cell's inputs, down to registers, macros, ports and constants). A register input whose signature
# differs between the two netlists is a changed endpoint, and its new cone is copied gate by gate. A
# net of the new cone whose signature the old netlist also has is taken from the database as it stands,
# through the old netlist's driver of that net, so only the gates that compute something new are added.
import collections
import hashlib
import json
import math
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
base_checkpoint = os.environ["ECO_BASE_CHECKPOINT"]
old_netlist = os.environ["ECO_OLD_NETLIST"]
new_netlist = os.environ["ECO_NEW_NETLIST"]
edit_checkpoint = os.environ["ECO_EDIT_CHECKPOINT"]
prefix = "eco_"

SEQUENTIAL = re.compile(r"__(s?df\w+|dl(?!y)\w+|sdlclkp\w*)_\d+$|^sky130_sram_")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}


class Netlist:
    """A flat netlist as Yosys writes it: ports, and instances with their pin connections."""

    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", text, re.M):
            raise SystemExit(f"ECO: {path} has assign statements, which this script does not read")
        pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net
            self.instances[clean(name)] = (master, pins)

    def link(self, directions):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)


def clean(name):
    """A Verilog name as the database spells it: no escape, brackets of escaped names quoted."""
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name.strip()


def net_key(net):
    return clean(net) if net.startswith("\\") else net


def tcl(command):
    """A Tcl command in this session; an error stops the script."""
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        raise SystemExit(f"ECO: {command} failed: {design.evalTclString('set ::eco_message')}")


# The database opens as every late stage opens it, and the incremental global route starts before any
# edit, so that it routes only what the edits touch.
tech = Tech()
design = Design(tech)
tcl(f"set ::clock_tree_built 1; set checkpoint {base_checkpoint}; source flow/open_corners.tcl")
tcl("source flow/checks.tcl")
tcl("set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max")
tcl("global_route -start_incremental")
block = design.getBlock()
db = block.getDataBase()


def find_master(name):
    for library in db.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    raise SystemExit(f"ECO: no master {name} in the database's libraries")


direction_cache = {}


def directions(master, pin):
    key = (master, pin)
    if key not in direction_cache:
        mterm = find_master(master).findMTerm(pin)
        if mterm is None:
            raise SystemExit(f"ECO: master {master} has no pin {pin}")
        direction_cache[key] = mterm.getIoType()
    return direction_cache[key]


old = Netlist(old_netlist)
new = Netlist(new_netlist)
old.link(directions)
new.link(directions)
print(f"ECO: old netlist {len(old.instances)} cells, new netlist {len(new.instances)} cells")

# Functional signatures from random simulation: every register output, macro output and input port
# gets the same random word in both netlists, and every net the word that its cone computes from
# them. Cell functions come from the slow corner's Liberty.
patterns = 16384
mask = (1 << patterns) - 1
cell_functions = {}
liberty_text = open(os.environ["ECO_LIBERTY"]).read()
for cell_match in re.finditer(r'cell \("?([\w]+)"?\) \{', liberty_text):
    cell = cell_match.group(1)
    following = liberty_text.find("cell (", cell_match.end())
    body = liberty_text[cell_match.end():following if following > 0 else len(liberty_text)]
    for pin, function in re.findall(r'pin \("?(\w+)"?\) \{[^{}]*?direction : "?output"?;[^{}]*?function : "([^"]*)"', body, re.S):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "mask", expression)
        expression = re.sub(r"\b0\b", "0", expression)
        cell_functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")


def leaf_word(key):
    generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
    return generator.getrandbits(patterns)


def signatures(netlist):
    result = {}

    def leaf(net):
        if re.fullmatch(r"1'[bh][01]", net):
            return mask if net[-1] == "1" else 0
        if net in netlist.inputs:
            return leaf_word(("port", net))
        driver = netlist.driver.get(net)
        if driver is None:
            return leaf_word(("undriven", net))
        name, pin = driver
        master, pins = netlist.instances[name]
        if SEQUENTIAL.search(master):
            return leaf_word(("register", name, pin))
        return None

    for start in list(netlist.driver) + list(netlist.inputs):
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                result[net] = value
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            inputs = [(p, n) for p, n in pins.items() if directions(master, p) != "OUTPUT"]
            waiting = [n for _, n in inputs if n not in result]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_functions.get((master, pin))
            if function is None:
                raise SystemExit(f"ECO: no Liberty function for {master}/{pin}")
            values = {p: result[n] for p, n in inputs}
            values["mask"] = mask
            result[net] = eval(function, {}, values) & mask
            stack.pop()
    return result


old_signature = signatures(old)
new_signature = signatures(new)

# A net whose word is almost constant could match another function by chance, so such nets are not
# taken from the old netlist; their gates are copied instead.
def distinctive(value):
    ones = bin(value).count("1")
    return patterns // 50 < ones < patterns - patterns // 50


old_by_signature = {}
for net, value in old_signature.items():
    if distinctive(value):
        old_by_signature.setdefault(value, net)


def signature_of(signature, netlist, net):
    if net in signature:
        return signature[net]
    if re.fullmatch(r"1'[bh][01]", net):
        return mask if net[-1] == "1" else 0
    return leaf_word(("undriven", net))


# Changed endpoints: inputs of registers and macros, and output ports
changed = []
added_registers = []
for name, (master, pins) in new.instances.items():
    if not SEQUENTIAL.search(master):
        continue
    if name not in old.instances:
        added_registers.append(name)
        continue
    old_master, old_pins = old.instances[name]
    for pin, net in pins.items():
        if directions(master, pin) == "OUTPUT":
            continue
        if pin not in old_pins or signature_of(new_signature, new, net) != signature_of(old_signature, old, old_pins[pin]):
            changed.append((name, pin, net))
removed_registers = [name for name, (master, _) in old.instances.items()
                     if SEQUENTIAL.search(master) and name not in new.instances]
for port in sorted(new.outputs):
    if signature_of(new_signature, new, port) != signature_of(old_signature, old, port):
        raise SystemExit(f"ECO: the cone of output port {port} changed, which this script does not patch")
if removed_registers:
    raise SystemExit(f"ECO: registers removed by the patch: {removed_registers[:10]}")
print(f"ECO: {len(changed)} changed register inputs, {len(added_registers)} new registers")
for name, pin, net in changed:
    print(f"ECO: changed input {name}/{pin}")
for name in added_registers:
    print(f"ECO: new register {name} ({new.instances[name][0]})")

# The database as it stands
escaped_ports = {}
for bterm in block.getBTerms():
    escaped_ports[bterm.getName()] = bterm


def port_net(port):
    """The net that an input port's buffer drives, or the port's own net where it has no buffer."""
    bterm = escaped_ports.get(port)
    if bterm is None:
        raise SystemExit(f"ECO: no port {port} in the database")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and re.search(r"__(clk)?buf_\d+$", loads[0].getInst().getMaster().getName()):
        for iterm in loads[0].getInst().getITerms():
            if iterm.isOutputSignal() and iterm.getNet():
                return iterm.getNet()
    return net


created_cells = []
created_nets = []
touched_nets = {}
mapped = {}


def touch(net):
    touched_nets[net.getName()] = net


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"ECO: net {name} exists already")
    created_nets.append(net)
    return net


def database_inst(name):
    return block.findInst(name)


def map_old(net):
    """The database net that carries the old netlist's net, or None where its driver is gone."""
    if re.fullmatch(r"1'[bh][01]", net):
        return None
    if net in old.inputs:
        return port_net(net)
    driver = old.driver.get(net)
    if driver is None:
        return None
    name, pin = driver
    inst = database_inst(name)
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        return None
    return iterm.getNet()


def need(net):
    """The database net for a net of the new netlist, copying its driver cone where needed."""
    if net in mapped:
        return mapped[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in mapped:
            stack.pop()
            continue
        value = signature_of(new_signature, new, current)
        found = None
        if value in old_by_signature:
            found = map_old(old_by_signature[value])
        if found is None and current in new.inputs:
            found = port_net(current)
        if found is not None:
            mapped[current] = found
            stack.pop()
            continue
        if re.fullmatch(r"1'[bh][01]", current):
            tie = create_cell("sky130_fd_sc_hd__conb_1", f"tie_{len(created_cells)}")
            result = new_net(f"{prefix}net_{len(created_nets)}")
            tie.findITerm("HI" if current[-1] == "1" else "LO").connect(result)
            mapped[current] = result
            stack.pop()
            continue
        driver = new.driver.get(current)
        if driver is None:
            raise SystemExit(f"ECO: new net {current} has no driver")
        name, pin = driver
        master, pins = new.instances[name]
        if SEQUENTIAL.search(master):
            raise SystemExit(f"ECO: register {name} of the new netlist is not in the database")
        inputs = [n for p, n in pins.items() if directions(master, p) != "OUTPUT"]
        waiting = [n for n in inputs if n not in mapped]
        if waiting:
            stack.extend(waiting)
            continue
        inst = create_cell(master, name.replace("\\", "").strip("_"))
        for p, n in pins.items():
            if directions(master, p) == "OUTPUT":
                result = new_net(f"{prefix}net_{len(created_nets)}")
                inst.findITerm(p).connect(result)
                mapped[n] = result
            else:
                inst.findITerm(p).connect(mapped[n])
                touch(mapped[n])
        stack.pop()
    return mapped[net]


def create_cell(master, name):
    inst = odb.dbInst_create(block, find_master(master), f"{prefix}{name}")
    if inst is None:
        raise SystemExit(f"ECO: cannot create {prefix}{name}")
    created_cells.append(inst)
    return inst


# Scan masters as the scan stage chose them: the commonest database master of each synthesized one
scan_master = {}
counts = collections.defaultdict(collections.Counter)
for name, (master, _) in old.instances.items():
    if re.search(r"__df\w+_\d+$", master):
        inst = database_inst(name)
        if inst is not None:
            counts[master][inst.getMaster().getName()] += 1
for master, counter in counts.items():
    scan_master[master] = counter.most_common(1)[0][0]

# New registers first, so that cones through their outputs find them
clock_pins = {}
for name in added_registers:
    master, pins = new.instances[name]
    if master not in scan_master:
        raise SystemExit(f"ECO: no scan master known for {master}")
    inst = database_inst(name)
    if inst is not None:
        raise SystemExit(f"ECO: {name} is in the database already")
    inst = odb.dbInst_create(block, find_master(scan_master[master]), name)
    created_cells.append(inst)
    for pin, net in pins.items():
        if directions(master, pin) == "OUTPUT":
            result = new_net(f"{prefix}net_{len(created_nets)}")
            inst.findITerm(pin).connect(result)
            mapped[net] = result
        elif pin in CLOCK_PINS:
            clock_pins[name] = (pin, net)
for name in added_registers:
    master, pins = new.instances[name]
    inst = database_inst(name)
    for pin, net in pins.items():
        if directions(master, pin) != "OUTPUT" and pin not in CLOCK_PINS:
            target = need(net)
            inst.findITerm(pin).connect(target)
            touch(target)

# Changed inputs of existing registers
for name, pin, net in changed:
    inst = database_inst(name)
    if inst is None:
        raise SystemExit(f"ECO: register {name} is not in the database")
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        touch(iterm.getNet())
        iterm.disconnect()
    target = need(net)
    iterm.connect(target)
    touch(target)

# Cells left without a load by the new cones stay where they are, so that no start cell moves or is
# removed; they are listed.
idle = []
for net in list(touched_nets.values()):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and not list(net.getBTerms()):
        for iterm in net.getITerms():
            idle.append(iterm.getInst().getName())

# Starting places: the mean place of the existing cells on each new cell's nets, with nets of more
# than 16 pins (clocks, resets, scan enable) left out, repeated so that chains of new cells settle.
created_names = {inst.getName() for inst in created_cells}
position = {inst.getName(): None for inst in created_cells}
for sweep in range(6):
    for inst in created_cells:
        xs = []
        ys = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or len(list(net.getITerms())) > 16:
                continue
            for other in net.getITerms():
                other_name = other.getInst().getName()
                if other_name == inst.getName():
                    continue
                if other_name in created_names:
                    if position[other_name] is not None:
                        xs.append(position[other_name][0])
                        ys.append(position[other_name][1])
                else:
                    box = other.getInst().getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
        if xs:
            position[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
for inst in created_cells:
    if position[inst.getName()] is None:
        raise SystemExit(f"ECO: no connected cell gives {inst.getName()} a place")
    inst.setLocation(*position[inst.getName()])
    inst.setPlacementStatus("PLACED")

# Only the new cells move: every other cell is locked while the filler is taken out and the placer
# legalizes, and set back afterwards. The filler goes in again in the final stage.
tcl("remove_fillers")
held = []
for inst in block.getInsts():
    if inst.getName() not in created_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        held.append(inst)
tcl("set_placement_padding -masters $tie_cell -left 1 -right 1")
tcl("detailed_placement")
tcl("check_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
moved = []
for inst in created_cells:
    x, y = inst.getLocation()
    moved.append(math.hypot(x - position[inst.getName()][0], y - position[inst.getName()][1]))
print(f"ECO: new cells legalized, at most {max(moved) / block.getDefUnits():.1f} um from their starting places")


def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Clock: each new register hangs on the nearest leaf net of its clock's tree, among the leaves that
# clock registers which the old netlist clocks from the same net.
leaf_nets = collections.defaultdict(dict)
for name, (master, pins) in old.instances.items():
    if not SEQUENTIAL.search(master) or master.startswith("sky130_sram_"):
        continue
    for pin, net in pins.items():
        if pin in CLOCK_PINS:
            inst = database_inst(name)
            if inst is not None and inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None:
                leaf = inst.findITerm(pin).getNet()
                leaf_nets[net][leaf.getName()] = leaf
clock_choice = {}
for name, (pin, clock) in clock_pins.items():
    inst = database_inst(name)
    x, y = centre(inst)
    best = None
    for leaf in leaf_nets[clock].values():
        driver = driver_iterm(leaf)
        if driver is None:
            continue
        dx, dy = centre(driver.getInst())
        distance = math.hypot(dx - x, dy - y)
        if best is None or distance < best[0]:
            best = (distance, leaf)
    if best is None:
        raise SystemExit(f"ECO: no leaf of {clock} for {name}")
    inst.findITerm(pin).connect(best[1])
    touch(best[1])
    clock_choice[name] = best[1].getName()
    print(f"ECO: {name} clocked from leaf {best[1].getName()}, driver {best[0] / block.getDefUnits():.1f} um away")

# Scan: the chains keep one clock each, so the new registers are grouped by their clock. Each group goes
# into the chain of the nearest scan register on its first register's leaf, between it and the register
# that its output shifts into. Their scan enable is that register's.
scan_orders = []
for clock in sorted({clock for _, clock in clock_pins.values()}):
    chain = sorted((name for name in added_registers if clock_pins[name][1] == clock),
                   key=lambda name: centre(database_inst(name)))
    first = database_inst(chain[0])
    leaf = first.findITerm(clock_pins[chain[0]][0]).getNet()
    candidates = []
    for iterm in leaf.getITerms():
        inst = iterm.getInst()
        if inst.getName() in created_names or inst.findITerm("SCD") is None:
            continue
        output = inst.findITerm("Q").getNet()
        following = [load for load in output.getITerms() if load.getMTerm().getName() == "SCD"]
        if len(following) != 1:
            continue
        distance = math.hypot(centre(inst)[0] - centre(first)[0], centre(inst)[1] - centre(first)[1])
        candidates.append((distance, inst.getName(), inst, following[0]))
    if not candidates:
        raise SystemExit(f"ECO: no scan register on leaf {leaf.getName()} shifts straight into another")
    _, _, previous, following = min(candidates)
    scan_in = previous.findITerm("Q").getNet()
    following_inst = following.getInst()
    enable = following_inst.findITerm("SCE").getNet()
    following.disconnect()
    touch(scan_in)
    for name in chain:
        inst = database_inst(name)
        inst.findITerm("SCD").connect(scan_in)
        inst.findITerm("SCE").connect(enable)
        touch(enable)
        scan_in = inst.findITerm("Q").getNet()
    following.connect(scan_in)
    touch(scan_in)
    scan_orders.append([previous.getName(), *chain, following_inst.getName()])
    print(f"ECO: scan order on {clock}: {' -> '.join(scan_orders[-1])}")

# Every net whose pins changed loses its wire and is routed again.
for net in touched_nets.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
tcl("global_connect")
tcl("check_supplies")
tcl("global_route -end_incremental")

plan = {
    "created_cells": [inst.getName() for inst in created_cells],
    "added_registers": added_registers,
    "clock_leaves": clock_choice,
    "scan": scan_orders,
    "changed_inputs": [[name, pin] for name, pin, _ in changed],
    "touched_nets": sorted(touched_nets),
    "created_nets": [net.getName() for net in created_nets],
    "idle_cells": sorted(set(idle)),
}
json.dump(plan, open(os.path.join(out, "eco_plan.json"), "w"), indent=1)
print(f"ECO: {len(created_cells)} cells added ({len(added_registers)} registers), {len(created_nets)} nets added,"
      f" {len(touched_nets)} nets to route again, {len(set(idle))} cells left without a load")
tcl(f"write_db $out/{edit_checkpoint}.odb")
