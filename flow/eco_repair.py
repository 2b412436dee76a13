# Repair of the ECO's own cells on the extracted wires of their first route.
# Run as: openroad -python -exit flow/eco_repair.py
#
# The copied gates keep their synthesized sizes, which cannot drive the long nets between the input
# stage and the SRAMs. Every net that the edit left alone, and every start cell that it does not load,
# is set dont_touch, so repair_design and repair_timing may only size the new cells and buffer the
# nets that the edit made or reconnected. Start cells stay locked while the new ones are legalized.
import json
import os
import subprocess

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
repair_in = os.environ["ECO_REPAIR_IN"]
repair_out = os.environ["ECO_REPAIR_OUT"]
plan = json.load(open(os.path.join(out, "eco_plan.json")))

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        raise SystemExit(f"ECO repair: {command} failed: {design.evalTclString('set ::eco_message')}")
    return design.evalTclString("set ::eco_message")


def report_state(title):
    print(title)
    tcl("report_worst_slack -max -digits 3")
    tcl("report_worst_slack -min -digits 3")
    tcl("report_check_types -max_slew -max_capacitance -max_fanout -violators")
    for corner in ("slow", "fast"):
        tcl(f"report_checks -path_delay min_max -corner {corner} -group_path_count 1 -format end -digits 3")


# Extraction of the routed edit, in a session of its own
subprocess.run(["openroad", "-no_init", "-exit", "flow/extract.tcl"], check=True,
               env=dict(os.environ, EXTRACT_CHECKPOINT=repair_in, EXTRACT_NAME=f"{repair_in}_extracted"))

tcl(f"set ::clock_tree_built 1; set checkpoint {repair_in}; source flow/open_corners.tcl")
tcl("source flow/checks.tcl")
tcl("set_propagated_clock [all_clocks]")
tcl("set_dont_use $dont_use")
tcl("set_placement_padding -masters $tie_cell -left 1 -right 1")
tcl("set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max")
tcl("estimate_parasitics -placement")
for corner in ("slow", "fast"):
    tcl(f"read_spef -corner {corner} $out/{repair_in}_extracted_{corner}.spef")
report_state("ECO repair: before")

block = design.getBlock()
created = set(plan["created_cells"])
free_nets = set(plan["touched_nets"]) | set(plan["created_nets"])
missing = created - {inst.getName() for inst in block.getInsts()}
if missing:
    raise SystemExit(f"ECO repair: {len(missing)} cells of the plan are not in {repair_in}, such as {sorted(missing)[0]}")

# Start cells and untouched nets held. The resizer cannot buffer in front of a dont_touch load
# (ODB-1211), so a start cell that a free net loads and that drives none stays free, as do the SRAMs,
# and any change to such a cell stops the stage below.
def on_free_net(inst, output):
    return any((iterm.isOutputSignal() if output else iterm.isInputSignal()) and iterm.getNet() is not None
               and iterm.getNet().getName() in free_nets for iterm in inst.getITerms())


held_insts = []
for inst in block.getInsts():
    if inst.getName() in created or inst.isDoNotTouch():
        continue
    if inst.getMaster().isBlock() or (on_free_net(inst, False) and not on_free_net(inst, True)):
        continue
    inst.setDoNotTouch(True)
    held_insts.append(inst)
held_nets = []
for net in block.getNets():
    if net.isDoNotTouch():
        continue
    if net.getName() not in free_nets or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        net.setDoNotTouch(True)
        held_nets.append(net)
print(f"ECO repair: {len(held_insts)} start cells and {len(held_nets)} nets held")
before = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation()) for inst in block.getInsts()}

tcl("global_route -start_incremental")
tcl("repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin")
tcl("repair_timing -setup -repair_tns 100 -max_passes $repair_passes_all -setup_margin $eco_setup_margin"
    " -skip_pin_swap -skip_gate_cloning -skip_buffer_removal")
tcl("repair_timing -hold -hold_margin $eco_hold_margin")
for inst in block.getInsts():
    name = inst.getName()
    if name in before and inst.getMaster().getName() != before[name][0]:
        print(f"ECO repair: {name} resized from {before[name][0]} to {inst.getMaster().getName()}")
for inst in held_insts:
    inst.setDoNotTouch(False)
for net in held_nets:
    net.setDoNotTouch(False)

# Only new and resized cells move
locked = []
for inst in block.getInsts():
    name = inst.getName()
    if name in before and name not in created and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
tcl("check_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")

# Nets of every new, resized or moved cell lose their wires and are routed again.
changed = []
nets = {}
for inst in block.getInsts():
    name = inst.getName()
    now = (inst.getMaster().getName(), *inst.getLocation())
    if before.get(name) == now:
        continue
    if name in before and name not in created:
        raise SystemExit(f"ECO repair: start cell {name} changed ({before[name]} to {now})")
    changed.append(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            nets[net.getName()] = net
for net in nets.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
added = [inst.getName() for inst in block.getInsts() if inst.getName() not in before]
print(f"ECO repair: {len(added)} cells added, {len(changed) - len(added)} new cells resized or moved,"
      f" {len(nets)} nets to route again")
tcl("global_connect")
tcl("check_supplies")
tcl("global_route -end_incremental")
report_state("ECO repair: after, edited nets on placement estimates")

json.dump({"added_cells": sorted(added), "changed_cells": sorted(changed), "rerouted_nets": sorted(nets)},
          open(os.path.join(out, "eco_repair.json"), "w"), indent=1)
tcl(f"write_db $out/{repair_out}.odb")
