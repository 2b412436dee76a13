#!/usr/bin/env python3
"""Worst setup and hold path of one sign-off run, split into clock skew, wire delay and cell delay."""
# Usage: scripts/path_split.py SO --mode func --corner ss_100C_1v60 [--out DIR | --reports DIR] [--rst]
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TCL = Path(__file__).resolve().parent / "path_split.tcl"

# Rounding of one line's delay and time and of the time above it, at three digits
LINE_TOLERANCE = 0.0015
# Per summed increment, as the run record quotes it
SUM_TOLERANCE = 0.005


def fail(message):
    sys.exit(f"PATH SPLIT FAIL: {message}")


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("signoff", type=Path, help="sign-off output folder")
arguments.add_argument("--mode", required=True)
arguments.add_argument("--corner", required=True)
arguments.add_argument("--out", type=Path, help="folder for the reports (default build/path_split/MODE/CORNER)")
arguments.add_argument("--reports", type=Path, help="read setup.rpt, hold.rpt and timer.tsv here instead of running the timer")
arguments.add_argument("--rst", action="store_true", help="print reStructuredText list-table rows")
options = arguments.parse_args()

timing = options.signoff / "timing" / options.mode / options.corner
sdc = timing / "effective.sdc"
for needed in (options.signoff / "layout" / "final.odb", options.signoff / "parasitics" / f"{options.corner}.spef", sdc):
    if not needed.is_file():
        fail(f"no file {needed}")

# Timer run
if options.reports:
    folder = options.reports
else:
    folder = options.out or Path("build/path_split") / options.mode / options.corner
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("setup.rpt", "hold.rpt", "timer.tsv"):
        (folder / stale).unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(TCL)]
    environment = {"PATH_SIGNOFF_DIR": str(options.signoff.resolve()), "PATH_MODE": options.mode,
                   "PATH_CORNER": options.corner, "PATH_OUT": str(folder.resolve())}
    started = time.monotonic()
    with open(folder / "openroad.log", "w") as log:
        run = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    text = (folder / "openroad.log").read_text()
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error|Signal \d+ received)", line)]
    if run.returncode != 0 or errors or "path_split: reports in" not in text:
        fail(f"openroad exit {run.returncode} after {seconds:.0f} s, {folder / 'openroad.log'}: "
             + "; ".join(errors[:3] or text.strip().splitlines()[-1:]))
    print(f"openroad: {seconds:.0f} s, reports in {folder}")
for needed in ("setup.rpt", "hold.rpt", "timer.tsv"):
    if not (folder / needed).is_file():
        fail(f"no file {folder / needed}")

# Timer's worst slacks
worst = {}
for line in (folder / "timer.tsv").read_text().splitlines():
    fields = line.split("\t")
    if len(fields) != 3 or fields[0] != "worst" or fields[1] not in ("setup", "hold"):
        fail(f"{folder / 'timer.tsv'}: unreadable line {line!r}")
    worst[fields[1]] = float(fields[2])
if set(worst) != {"setup", "hold"}:
    fail(f"{folder / 'timer.tsv'}: no worst setup or hold slack")

# Reference pins of the input delays, by port and side
references = {}
for line in sdc.read_text().splitlines():
    match = re.match(r"set_input_delay .*-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]$", line)
    if match:
        sides = [side for side in ("min", "max") if f"-{side} " in line] or ["min", "max"]
        for port in match.group(2).split():
            for side in sides:
                references[port, side] = match.group(1)

# Report lines
NUMBERS = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(\S.*)$")
PIN = re.compile(r"^([v^]) (\S+) \((\S+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
WORDS = [
    (re.compile(r"^clock (\S+) \((rise|fall) edge\)$"), "edge"),
    (re.compile(r"^clock source latency$"), "source"),
    (re.compile(r"^clock network delay \((ideal|propagated)\)$"), "network"),
    (re.compile(r"^input external delay$"), "input delay"),
    (re.compile(r"^output external delay$"), "output delay"),
    (re.compile(r"^clock uncertainty$"), "uncertainty"),
    (re.compile(r"^clock reconvergence pessimism$"), "reconvergence"),
    (re.compile(r"^library (setup|hold|recovery|removal) time$"), "library"),
    (re.compile(r"^(max|min)_delay$"), "bound"),
    (re.compile(r"^data arrival time$"), "arrival"),
    (re.compile(r"^data required time$"), "required"),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# One side of a path, up to and including its line of last_kind
def section(lines, at, name, last_kind):
    items = []
    while True:
        if at >= len(lines):
            fail(f"{name}: report ends inside a path")
        number, line = at + 1, lines[at]
        at += 1
        net = NET.match(line)
        if net:
            items.append({"kind": "net", "name": net.group(1), "line": number})
            continue
        match = NUMBERS.match(line)
        if not match:
            fail(f"{name}:{number}: cannot classify {line!r}")
        values = [float(value) for value in match.group(1).split()]
        text = match.group(2)
        item = {"line": number, "time": values[-1], "delay": values[-2] if len(values) > 1 else None}
        pin = PIN.match(text)
        if pin:
            item.update(kind="pin", pin=pin.group(2), cell=pin.group(3))
        else:
            for pattern, kind in WORDS:
                word = pattern.match(re.sub(r"^[v^] ", "", text))
                if word:
                    item.update(kind=kind, words=word.groups())
                    break
            else:
                fail(f"{name}:{number}: cannot classify {line!r}")
        if item["kind"] in ("arrival", "required"):
            if len(values) != 1:
                fail(f"{name}:{number}: cannot classify {line!r}")
        elif item["delay"] is None:
            fail(f"{name}:{number}: no delay in {line!r}")
        items.append(item)
        if item["kind"] == last_kind:
            return items, at
        if item["kind"] in ("arrival", "required"):
            fail(f"{name}:{number}: {item['kind']} time out of place")


def parse(report):
    name = report.name
    lines = report.read_text().splitlines()
    at = 0

    def take(pattern):
        nonlocal at
        match = re.match(pattern, lines[at]) if at < len(lines) else None
        if not match:
            fail(f"{name}:{at + 1}: cannot classify {lines[at] if at < len(lines) else '(end of report)'!r}")
        at += 1
        return match

    paths = []
    while at < len(lines):
        if not lines[at].strip():
            at += 1
            continue
        path = {}
        for key in ("Startpoint", "Endpoint"):
            match = take(rf"^{key}: (\S+)(?: \((.+)\))?$")
            path[key], path[key + " kind"] = match.groups()
            if path[key + " kind"] is None:
                path[key + " kind"] = take(r"^\s+\((.+)\)$").group(1)
        path["group"] = take(r"^Path Group: (.+)$").group(1)
        path["type"] = take(r"^Path Type: (max|min)$").group(1)
        take(r"^$")
        take(r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
        take(r"^-+$")
        path["launch"], at = section(lines, at, name, "arrival")
        take(r"^$")
        path["capture"], at = section(lines, at, name, "required")
        take(r"^-+$")
        path["summary required"] = float(take(r"^\s+(-?\d+\.\d+)\s+data required time$").group(1))
        path["summary arrival"] = float(take(r"^\s+(-?\d+\.\d+)\s+data arrival time$").group(1))
        take(r"^-+$")
        path["slack"] = float(take(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$").group(1))
        paths.append(path)
    if not paths:
        fail(f"{name}: no path")
    return paths


# Split of each check's worst path
rows = []
for check, side in (("setup", "max"), ("hold", "min")):
    report = folder / f"{check}.rpt"
    paths = parse(report)
    for path in paths:
        if path["type"] != side:
            fail(f"{report.name}: a {path['type']} path in the {check} report")
        where = f"{report.name}: path {path['Startpoint']} to {path['Endpoint']}"

        # Running times
        for part in ("launch", "capture"):
            previous = None
            for item in path[part]:
                if item["kind"] == "net":
                    continue
                if item["kind"] in ("arrival", "required"):
                    expected = previous
                else:
                    expected = item["delay"] + (previous or 0.0)
                if expected is None or abs(expected - item["time"]) > LINE_TOLERANCE:
                    fail(f"{report.name}:{item['line']}: time {item['time']:.3f} is not "
                         f"{previous if previous is not None else 0:.3f} plus delay {item['delay']}")
                previous = item["time"]

        # Launch clock
        launch = path["launch"]
        edges = [item for item in launch if item["kind"] == "edge"]
        launch_edge = edges[0]["time"] if edges else 0.0
        ideal = any(item["kind"] == "network" and item["words"][0] == "ideal" for item in launch)
        inputs = [index for index, item in enumerate(launch) if item["kind"] == "input delay"]
        input_delay = 0.0
        previous_pin = None
        if path["Startpoint kind"].startswith("input port"):
            if len(inputs) != 1:
                fail(f"{where}: {len(inputs)} input external delay lines, one expected")
            input_delay = launch[inputs[0]]["delay"]
            clock_part = launch[:inputs[0]]
            data = launch[inputs[0] + 1:]
            clock_pins = [item for item in clock_part if item["kind"] == "pin"]
            named = references.get((path["Startpoint"], side))
            if clock_pins and clock_pins[-1]["pin"] != named:
                fail(f"{where}: launch clock path ends at {clock_pins[-1]['pin']}, the constraints name {named}")
            if named and not clock_pins:
                fail(f"{where}: no launch clock path to the reference pin {named}")
            launch_time = clock_part[-1]["time"] if clock_part else 0.0
            if clock_pins and not ideal:
                launch_flag, launch_note = "", f"at reference pin {named}"
            else:
                launch_flag = "ideal" if ideal else "no reference pin"
                launch_note = f"{launch_flag}, as the report gives it"
        else:
            if inputs:
                fail(f"{where}: input external delay on a path from {path['Startpoint kind']}")
            starts = [index for index, item in enumerate(launch)
                      if item["kind"] == "pin" and instance(item["pin"]) == path["Startpoint"]]
            if not starts:
                fail(f"{where}: no clock pin of {path['Startpoint']} in the launch path")
            clock_part = launch[:starts[0] + 1]
            data = launch[starts[0] + 1:]
            launch_time = clock_part[-1]["time"]
            previous_pin = clock_part[-1]["pin"]
            launch_flag = "no clock path" if not edges else "ideal" if ideal else ""
            launch_note = f"at {previous_pin}" + (f", {launch_flag} in the report" if launch_flag else "")
        for item in clock_part:
            if item["kind"] not in ("edge", "source", "network", "pin", "net"):
                fail(f"{report.name}:{item['line']}: {item['kind']} inside the launch clock path")
        launch_latency = launch_time - launch_edge

        # Data path
        # A line on a pin of the instance of the line above is a cell arc, any other a net arc. The input
        # port's line carries its driving cell's arc, the output port's the net to it.
        wire = cells = 0.0
        increments = 1 + len(inputs)
        for item in data[:-1]:
            if item["kind"] == "net":
                continue
            if item["kind"] != "pin":
                fail(f"{report.name}:{item['line']}: {item['kind']} inside the data path")
            if item["cell"] == "in":
                if previous_pin is not None or item["pin"] != path["Startpoint"]:
                    fail(f"{report.name}:{item['line']}: input port {item['pin']} inside the data path")
                cells += item["delay"]
            elif item["cell"] == "out" or previous_pin is None or instance(item["pin"]) != instance(previous_pin):
                wire += item["delay"]
            else:
                cells += item["delay"]
            increments += 1
            previous_pin = item["pin"]
        arrival = data[-1]["time"]
        if previous_pin is None or path["Endpoint"] not in (previous_pin, instance(previous_pin)):
            fail(f"{where}: data path ends at {previous_pin}, not at the endpoint")
        total = launch_time + input_delay + wire + cells
        if abs(total - arrival) > SUM_TOLERANCE * increments:
            fail(f"{where}: launch {launch_time:.3f} + input delay {input_delay:.3f} + wire {wire:.3f} + cells "
                 f"{cells:.3f} = {total:.3f}, data arrival {arrival:.3f}")

        # Capture clock and required time
        capture = path["capture"]
        terms = {}
        for item in capture[:-1]:
            if item["kind"] in ("uncertainty", "reconvergence", "library", "output delay", "bound"):
                label = item["kind"]
                if item["kind"] == "library":
                    label = f"library {item['words'][0]}"
                elif item["kind"] == "bound":
                    label = f"{item['words'][0]}_delay"
                terms[label] = terms.get(label, 0.0) + item["delay"]
            elif item["kind"] not in ("edge", "source", "network", "pin", "net"):
                fail(f"{report.name}:{item['line']}: {item['kind']} in the required time")
        capture_edges = [item for item in capture if item["kind"] == "edge"]
        capture_clock = [item for item in capture if item["kind"] in ("edge", "source", "network", "pin")]
        capture_pins = [item for item in capture_clock if item["kind"] == "pin"]
        capture_ideal = any(item["kind"] == "network" and item["words"][0] == "ideal" for item in capture)
        end_is_port = path["Endpoint kind"].startswith("output port")
        capture_edge = capture_latency = None
        capture_note = "no capture clock"
        if capture_edges:
            capture_edge = capture_edges[0]["time"]
            capture_latency = capture_clock[-1]["time"] - capture_edge
            if capture_ideal or not capture_pins:
                capture_note = "ideal, no pin" if capture_ideal else "no clock pin"
            elif end_is_port:
                capture_note = f"at output reference pin {capture_pins[-1]['pin']}"
            else:
                capture_note = f"at {capture_pins[-1]['pin']}"
        required = capture[-1]["time"]

        # Slack
        slack = required - arrival if side == "max" else arrival - required
        if abs(slack - path["slack"]) > LINE_TOLERANCE:
            fail(f"{where}: slack {path['slack']:.3f} is not required {required:.3f} against arrival {arrival:.3f}")
        if abs(path["summary required"] - required) > 1e-9 or abs(abs(path["summary arrival"]) - arrival) > 1e-9:
            fail(f"{where}: summary times differ from the path's")

        # Skew
        # Each arrival counts from its own clock's edge, so the period stays out of the skew.
        counted = (capture_latency is not None and capture_pins and not end_is_port
                   and instance(capture_pins[-1]["pin"]) == path["Endpoint"])
        launch_text = f"{launch_latency:.3f}" + (f" {launch_flag}" if launch_flag else "")
        if counted:
            skew = f"{capture_latency - launch_latency:+.3f} ({launch_text}, {capture_latency:.3f})"
        else:
            bounds = [label for label in terms if label.endswith("_delay")]
            reason = "output port" if end_is_port else bounds[0] if bounds else "no capture clock pin"
            skew = f"not counted ({reason}; launch {launch_text})"
        path.update(wire=wire, cells=cells, arrival=arrival, required=required, terms=terms, input_delay=input_delay,
                    launch_latency=launch_latency, launch_note=launch_note, launch_edge=launch_edge, skew=skew,
                    capture_latency=capture_latency, capture_note=capture_note, capture_edge=capture_edge)

    # Worst path against the timer
    # The report sorts the worst path of every group by slack, so the first is the worst of all.
    first = paths[0]
    if any(path["slack"] < first["slack"] for path in paths[1:]):
        fail(f"{report.name}: the first path is not the worst")
    if abs(first["slack"] - worst[check]) > 0.0005 + 1e-6:
        fail(f"{report.name}: slack {first['slack']:.3f} in the report, {worst[check]:.6f} from the timer")
    kind = first["Endpoint kind"]
    label = check
    for word in ("recovery", "removal", "gating"):
        if f"{word} check" in kind:
            label = f"{check} ({word})"
    if first["group"] == "path delay":
        label = f"{check} ({'max' if side == 'max' else 'min'}_delay)"
    first["check"] = label
    rows.append(first)

# Table
header = ["mode", "check", "corner", "start", "end", "slack", "skew (launch, capture)", "wire", "cells"]
table = [[options.mode, row["check"], options.corner, row["Startpoint"], row["Endpoint"], f"{row['slack']:+.3f}",
          row["skew"], f"{row['wire']:.3f}", f"{row['cells']:.3f}"] for row in rows]
if options.rst:
    for cells in table:
        print("   * - " + "\n     - ".join(f"``{cell}``" if index in (3, 4) else cell for index, cell in enumerate(cells)))
else:
    widths = [max(len(cells[index]) for cells in table + [header]) for index in range(len(header))]
    for cells in [header] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())

# Clock arrivals and the rest of the slack
print()
for row in rows:
    launch = f"launch {row['launch_latency']:.3f} after edge {row['launch_edge']:.3f}, {row['launch_note']}"
    if row["capture_latency"] is None:
        capture = "capture none"
    else:
        capture = f"capture {row['capture_latency']:.3f} after edge {row['capture_edge']:.3f}, {row['capture_note']}"
    terms = ", ".join(f"{label} {value:+.3f}" for label, value in row["terms"].items())
    extra = f", input delay {row['input_delay']:+.3f}" if row["input_delay"] else ""
    print(f"{row['check']}: {launch}; {capture}; arrival {row['arrival']:.3f}, required {row['required']:.3f}; "
          f"{terms}{extra}")
