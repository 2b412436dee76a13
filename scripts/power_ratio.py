#!/usr/bin/env python3
"""Standard-cell power with the channel stopped against full load, from gate-level activity."""
import argparse
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import traceback

repo = pathlib.Path(__file__).resolve().parent.parent
bench_dir = repo / "tests/power"
limit_percent = 15.0
annotation_min_percent = 90.0
runs = ("load", "stopped")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", nargs="?", default="build/flow/final.odb")
parser.add_argument("--kit", default="build/flow/kit", help="folder with the SRAM Liberty views")
parser.add_argument("--case", default="tests/cases/workload", help="samples and expected symbols")
parser.add_argument("--out", default="build/power")
parser.add_argument("--sdc", default="constraints/karisimbi_eq_func.sdc", help="functional constraints of the grade")
parser.add_argument("--core-ns", type=float, help="core_clk period of the runs (the bench's own: 13.333)")
parser.add_argument("--fe-ns", type=float, help="fe_clk period of the runs (the bench's own: 93.284)")
parser.add_argument("--warmup-blocks", type=int, default=4)
parser.add_argument("--window-blocks", type=int, default=3)
parser.add_argument("--sim-timeout", type=int, default=900, help="seconds for each simulation")
parser.add_argument("--sta-timeout", type=int, default=900, help="seconds for each power run")
parser.add_argument("--fault", choices=["gate-open"],
                    help="plant a fault: gate-open ties the enable of the datapath root gate high")
args = parser.parse_args()

out = pathlib.Path(os.path.abspath(repo / args.out))
out.mkdir(parents=True, exist_ok=True)
report_path = out / "report.txt"
report_path.unlink(missing_ok=True)
report = []


def say(line=""):
    print(line, flush=True)
    report.append(line)


def finish(verdict):
    say(verdict)
    report_path.write_text("\n".join(report) + "\n")
    sys.exit(0 if verdict.startswith("POWER RATIO PASS") else 1)


def fail(message):
    finish(f"POWER RATIO FAIL {message}")


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    say(f"POWER RATIO FAIL {kind.__name__} in {pathlib.Path(__file__).name}: {value}")
    report_path.write_text("\n".join(report) + "\n")


sys.excepthook = crashed


def run(command, log, timeout, env=None):
    print(" ".join(str(part) for part in command), flush=True)
    try:
        result = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=repo, env=env)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout.decode() if isinstance(expired.stdout, bytes) else expired.stdout or "")
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout)
    return result


def run_pair(commands, logs, timeout, envs):
    """Both runs side by side, each with its own timeout."""
    started = time.monotonic()
    processes = {}
    for name in runs:
        print(" ".join(str(part) for part in commands[name]), flush=True)
        with logs[name].open("w") as log:
            processes[name] = subprocess.Popen([str(part) for part in commands[name]], cwd=repo, env=envs[name],
                                               stdout=log, stderr=subprocess.STDOUT)
    timed_out = []
    for name, process in processes.items():
        try:
            process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            timed_out.append(name)
    if timed_out:
        fail(f"{' and '.join(timed_out)} run timed out after {timeout} s")
    return {name: process.returncode for name, process in processes.items()}, time.monotonic() - started


# Tools and inputs
for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the PATH")
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
pdk = pathlib.Path(os.environ["PDK_ROOT"])
database = pathlib.Path(os.path.abspath(repo / args.database))
case = pathlib.Path(os.path.abspath(repo / args.case))
kit = pathlib.Path(os.path.abspath(repo / args.kit))
design = json.loads((repo / "design.json").read_text())
cell_models = [pdk / "sky130A/libs.ref/sky130_fd_sc_hd/verilog" / name for name in ("primitives.v", "sky130_fd_sc_hd.v")]
sram_sources = [pdk / "sky130A/libs.ref/sky130_sram_macros/verilog" / f"{master}.v" for master in design["macros"]]
sram_libs = [kit / f"{master}.lib" for master in design["macros"]]
sdc = pathlib.Path(os.path.abspath(repo / args.sdc))
inputs = [database, sdc, case / "samples.hex", case / "expected.hex", bench_dir / "power_tb.sv",
          bench_dir / "power_report.tcl", bench_dir / "power_netlist.tcl",
          pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/rcx_patterns.rules"]
for path in inputs + cell_models + sram_sources + sram_libs:
    if not path.is_file():
        fail(f"no {path}")

say(f"database  {os.path.relpath(database, repo)}")
say(f"case      {os.path.relpath(case, repo)}")
say(f"clocks    {os.path.relpath(sdc, repo)}" + (f", core_clk {args.core_ns} ns" if args.core_ns else "")
    + (f", fe_clk {args.fe_ns} ns" if args.fe_ns else ""))
say(f"window    {args.window_blocks} blocks after {args.warmup_blocks} blocks of warm-up"
    + (f", fault {args.fault}" if args.fault else ""))

# The flow may rewrite its checkpoints while the check runs, so both steps read one copy.
snapshot = out / "database.odb"
shutil.copyfile(database, snapshot)

# Netlist of the database
netlist_dir = out / "netlist"
netlist_dir.mkdir(exist_ok=True)
netlist = netlist_dir / "karisimbi_eq.v"
netlist.unlink(missing_ok=True)
result = run(["openroad", "-no_init", "-exit", bench_dir / "power_netlist.tcl"], out / "netlist.log", args.sta_timeout,
             env=dict(os.environ, POWER_DATABASE=str(snapshot), POWER_NETLIST=str(netlist)))
if result.returncode != 0 or not netlist.is_file():
    fail(f"no netlist from {snapshot}, see {out / 'netlist.log'}")
netlist_text = netlist.read_text()
macro_count = len(re.findall(r"^\s*sky130_sram_\w+ ", netlist_text, flags=re.M))
if macro_count == 0:
    fail(f"{netlist} has no SRAM macro")

if args.fault == "gate-open":
    gate = re.search(r"sdlclkp_\d+ \\u_clock_control\.u_gate_dp\.u_cell\s+\(.*?\);", netlist_text, flags=re.S)
    tied, count = re.subn(r"\.GATE\([^)]*\)", ".GATE(1'b1)", gate.group(0)) if gate else ("", 0)
    if count != 1:
        fail("the datapath root gate was not found in the netlist")
    netlist_text = netlist_text.replace(gate.group(0), tied)
    netlist = out / "netlist/karisimbi_eq_gate_open.v"
    netlist.write_text(netlist_text)

# The kit's SRAM models, copied for Icarus. They state no timescale, which Icarus would take as 1 s,
# and they use the memory array before declaring it, which Icarus rejects. Their outputs also go
# unknown one unit after every clock edge, read or not, which would count as half a transition on
# every load of every output bit in each cycle, so the copies hold the last read data instead.
models = []
for source in sram_sources:
    text = source.read_text()
    memory = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, flags=re.M)
    text, verbose = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
    text, unknown = re.subn(r"^\s*#\(T_HOLD\) dout[01] = \d+'bx;\n", "", text, flags=re.M)
    if memory is None or verbose != 1 or unknown != 2:
        fail(f"{source}: the model has changed")
    text = text.replace(memory.group(0), "")
    text, moved = re.subn(r"^(\s*parameter T_HOLD\b.*\n)", r"\1" + memory.group(0), text, count=1, flags=re.M)
    if moved != 1:
        fail(f"{source}: the model has changed")
    model = out / f"{source.stem}.v"
    model.write_text("`timescale 1ns/1ps\n" + text)
    models.append(model)

# Compile
# The kit's cell models get a unit delay on every flop, so a flop's output never races its clock.
image = out / "power.vvp"
image.unlink(missing_ok=True)
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "power_tb", "-o", image]
command += cell_models + models + [netlist, bench_dir / "power_tb.sv"]
result = run(command, out / "compile.log", args.sim_timeout)
errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
for line in errors[:20]:
    print(line)
if result.returncode != 0 or errors or not image.is_file():
    fail(f"iverilog failed, see {out / 'compile.log'}")

# Simulate
vcds = {name: out / f"{name}.vcd" for name in runs}
sim_logs = {name: out / f"{name}_sim.log" for name in runs}
commands = {}
for name in runs:
    vcds[name].unlink(missing_ok=True)
    commands[name] = ["vvp", "-n", image, f"+samples={case / 'samples.hex'}", f"+expected={case / 'expected.hex'}",
                      f"+vcd={vcds[name]}", f"+warmup_blocks={args.warmup_blocks}",
                      f"+window_blocks={args.window_blocks}"] + (["+stop"] if name == "stopped" else [])
    commands[name] += [f"+core_ns={args.core_ns}"] if args.core_ns else []
    commands[name] += [f"+fe_ns={args.fe_ns}"] if args.fe_ns else []
codes, seconds = run_pair(commands, sim_logs, args.sim_timeout, {name: None for name in runs})
say(f"simulation {seconds:.0f} s")
for name in runs:
    lines = [line for line in sim_logs[name].read_text().splitlines() if line.strip()]
    for line in lines:
        if line.startswith("power_tb:"):
            say(f"  {name:8} {line.removeprefix('power_tb: ')}")
    verdicts = [line for line in lines if line.startswith("POWER BENCH ")]
    failures = [line.removeprefix("POWER BENCH FAIL ") for line in verdicts if line.startswith("POWER BENCH FAIL ")]
    if failures:
        fail(f"{name} simulation: {failures[0]}")
    if not verdicts or not verdicts[-1].startswith("POWER BENCH DONE"):
        fail(f"the {name} simulation printed no verdict, see {sim_logs[name]}")
    if codes[name] != 0:
        fail(f"the {name} simulation exited with {codes[name]}")
    if not vcds[name].is_file() or vcds[name].stat().st_size == 0:
        fail(f"no {vcds[name]}")
if not re.search(r"^power_tb: pm_stop_ack after \d+ core cycles$", sim_logs["stopped"].read_text(), flags=re.M):
    fail("the stopped run did not reach pm_stop_ack")

# Power
sta_logs = {name: out / f"{name}_power.log" for name in runs}
annotations = {name: out / f"{name}_annotation.txt" for name in runs}
power_reports = {name: out / f"{name}_power.txt" for name in runs}
envs = {}
for name in runs:
    annotations[name].unlink(missing_ok=True)
    power_reports[name].unlink(missing_ok=True)
    envs[name] = dict(os.environ, POWER_DATABASE=str(snapshot), POWER_VCD=str(vcds[name]), POWER_SCOPE="power_tb/dut", POWER_SDC=str(sdc),
                      POWER_SRAM_LIBS=" ".join(str(path) for path in sram_libs),
                      POWER_REPORT=str(power_reports[name]), POWER_ANNOTATION=str(annotations[name]))
command = ["openroad", "-no_init", "-exit", bench_dir / "power_report.tcl"]
codes, seconds = run_pair({name: command for name in runs}, sta_logs, args.sta_timeout, envs)
say(f"power     {seconds:.0f} s")

number = r"([-+0-9.eE]+|nan|-?inf)"
powers = {}
for name in runs:
    log = sta_logs[name].read_text()
    if codes[name] != 0:
        fail(f"openroad exited with {codes[name]} in the {name} power run, see {sta_logs[name]}")
    parasitics = re.search(r"^POWER parasitics (.*)$", log, flags=re.M)
    summary = re.search(r"^vcd +(\d+)\nunannotated +(\d+)$", log, flags=re.M)
    whole = re.search(rf"^POWER design {number} {number} {number} {number}$", log, flags=re.M)
    macros = re.search(rf"^POWER macros (\d+) {number} {number} {number} {number}$", log, flags=re.M)
    if parasitics is None or summary is None or whole is None or macros is None:
        fail(f"the {name} power run printed no power lines, see {sta_logs[name]}")
    if int(macros.group(1)) != macro_count:
        fail(f"{macros.group(1)} macros in the {name} power run, {macro_count} in the netlist")
    values = [float(whole.group(index)) - float(macros.group(index + 1)) for index in range(1, 5)]
    if not all(math.isfinite(value) and value >= 0.0 for value in values):
        fail(f"the {name} power run gave standard-cell power {values}")
    powers[name] = dict(zip(("internal", "switching", "leakage", "total"), values))

    # Annotated share of the standard-cell pins, from OpenSTA's listing of every pin
    macro_names = set(re.findall(r"^POWER macro (\S+)$", log, flags=re.M))
    if len(macro_names) != macro_count or not annotations[name].is_file():
        fail(f"the {name} power run wrote no annotation listing, see {sta_logs[name]}")
    counts = {"annotated": 0, "unannotated": 0}
    section = None
    for line in annotations[name].read_text().splitlines():
        if line in ("Annotated pins:", "Unannotated pins:"):
            section = line.split()[0].lower()
            continue
        fields = line.split()
        if section is None or not fields or "/" not in fields[-1]:
            continue
        if fields[-1].rsplit("/", 1)[0].replace("\\", "") in macro_names:
            continue
        counts[section] += 1
    cell_pins = counts["annotated"] + counts["unannotated"]
    if cell_pins == 0 or counts["annotated"] == 0:
        fail(f"no standard-cell pin annotated from {vcds[name]}")
    annotated_percent = 100.0 * counts["annotated"] / cell_pins
    powers[name]["annotated"] = counts["annotated"]
    powers[name]["cell_pins"] = cell_pins
    powers[name]["annotated_percent"] = annotated_percent
    powers[name]["parasitics"] = parasitics.group(1)
    powers[name]["summary"] = f"vcd {summary.group(1)}, unannotated {summary.group(2)}"

# Report
say()
say(f"parasitics {powers['load']['parasitics']}")
say("standard cells, mW   internal  switching    leakage      total   annotated pins")
for name in runs:
    power = powers[name]
    say(f"{'full load' if name == 'load' else 'stopped':20} {1e3 * power['internal']:9.3f} {1e3 * power['switching']:10.3f}"
        f" {1e3 * power['leakage']:10.4f} {1e3 * power['total']:10.3f}   "
        f"{power['annotated']} of {power['cell_pins']} ({power['annotated_percent']:.1f}%)")
say(f"macros excluded: {macro_count}")
for name in runs:
    say(f"OpenSTA annotation, {'full load' if name == 'load' else 'stopped'}: {powers[name]['summary']} (every pin)")

for name in runs:
    if powers[name]["annotated_percent"] < annotation_min_percent:
        fail(f"{powers[name]['annotated_percent']:.1f}% of the standard-cell pins annotated in the {name} run, "
             f"{annotation_min_percent:.0f}% needed")
if powers["load"]["total"] <= 0.0:
    fail("no standard-cell power at full load")
ratio = 100.0 * powers["stopped"]["total"] / powers["load"]["total"]
say(f"ratio {ratio:.2f}%, limit {limit_percent:.0f}%")
if ratio > limit_percent:
    fail(f"stopped power is {ratio:.2f}% of full load, above {limit_percent:.0f}%")
finish(f"POWER RATIO PASS {ratio:.2f}%")
