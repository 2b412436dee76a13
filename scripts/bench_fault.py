#!/usr/bin/env python3
"""Fault cases of the top-level bench: one run of karisimbi_eq_tb on a copy of the RTL.

The rtl/ and tb/ folders of a source root are copied, a fault patch is applied to the copy with fuzz 0,
and Verilator builds the bench with the kit's SRAM models. With --patch the run must end in BENCH FAIL
and its first failure must match --expect, so that the planted fault is caught by the check it is
meant for. Without --patch the same build of the RTL as it stands must end in BENCH PASS, which shows
that the failure comes from the fault and not from this build. The last line is BENCH FAULT PASS or
BENCH FAULT FAIL; a missing tool, file or result line, a crash or a time-out is a FAIL.
"""
import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

repo = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--root", required=True, help="folder that holds the rtl/ and tb/ folders to copy")
parser.add_argument("--work", required=True, help="folder for the copy, the build and the logs (emptied)")
parser.add_argument("--plusargs", required=True, help="the run's plusargs, as one string")
parser.add_argument("--patch", help="fault patch applied to the copy (-p1, fuzz 0)")
parser.add_argument("--expect", help="regular expression that the run's first failure must match")
parser.add_argument("--jobs", type=int, default=4, help="Verilator's build threads")
parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the run")
args = parser.parse_args()

name = pathlib.Path(args.patch).stem if args.patch else "as it stands"


def finish(ok, message):
    print(f"bench fault ({name}): {message}")
    print(f"BENCH FAULT {'PASS' if ok else 'FAIL'} {name}")
    sys.exit(0 if ok else 1)


if bool(args.patch) != bool(args.expect):
    finish(False, "--patch and --expect go together")
for tool in ("verilator", "patch"):
    if shutil.which(tool) is None:
        finish(False, f"{tool} not found")

root = pathlib.Path(args.root).resolve()
work = pathlib.Path(args.work).resolve()
if work.exists():
    shutil.rmtree(work)
src = work / "src"
src.mkdir(parents=True)
for folder in ("rtl", "tb"):
    if not (root / folder).is_dir():
        finish(False, f"no {folder}/ in {root}")
    shutil.copytree(root / folder, src / folder)

if args.patch:
    with open(args.patch) as patch_file:
        applied = subprocess.run(["patch", "-p1", "-F", "0", "--no-backup-if-mismatch", "-d", str(src)],
                                 stdin=patch_file, capture_output=True, text=True)
    print(applied.stdout.strip())
    if applied.returncode != 0:
        finish(False, f"{args.patch} does not apply with fuzz 0: {applied.stderr.strip()}")

# The design's files and macros, in the order of design.json, taken from the copy
design = json.loads((repo / "design.json").read_text())
rtl = [src / "rtl" / pathlib.Path(path).name for path in design["files"]]
bench = [src / "tb" / pathlib.Path(path).name for path in design["bench"]["files"]]
missing = [str(path) for path in rtl + bench if not path.is_file()]
if missing:
    finish(False, "missing files: " + " ".join(missing))

# The kit's SRAM models, copied: they state no timescale and use the memory array before declaring it,
# and their read and write messages are turned off
sram_dir = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
models = []
for master in design["macros"]:
    source = sram_dir / f"{master}.v"
    if not source.is_file():
        finish(False, f"no SRAM model {source}")
    text = source.read_text()
    memory = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, flags=re.M)
    text, verbose = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
    if memory is None or verbose != 1:
        finish(False, f"{source}: the model has changed")
    text = text.replace(memory.group(0), "")
    text, moved = re.subn(r"^(\s*parameter T_HOLD\b.*\n)", r"\1" + memory.group(0), text, count=1, flags=re.M)
    if moved != 1:
        finish(False, f"{source}: the model has changed")
    model = work / f"{master}.v"
    model.write_text("`timescale 1ns/1ps\n" + text)
    models.append(model)

# The clock-gate cell, from the four-state run's own model of it
gate = repo / "tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v"
if not gate.is_file():
    finish(False, f"no clock-gate model {gate}")
models.append(gate)

# Build. One run takes seconds, so the C++ is compiled without optimization, which takes the build
# from minutes to under one.
obj = work / "obj"
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
           "--x-assign", "unique", "--top-module", design["bench"]["top"], "-j", str(args.jobs),
           "--Mdir", str(obj), "-o", "bench", f"-I{src / 'tb'}", f"-I{src / 'rtl'}",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
command += [str(path) for path in models + rtl + bench]
build = subprocess.run(command, capture_output=True, text=True)
(work / "build.log").write_text(shlex.join(command) + "\n" + build.stdout + build.stderr)
image = obj / "bench"
if build.returncode != 0 or not image.is_file():
    finish(False, f"Verilator failed with exit code {build.returncode}, see {work / 'build.log'}")

# Run from the repository root, where the bench finds tests/cases
run_command = [str(image), "+verilator+seed+1"] + shlex.split(args.plusargs)
try:
    run = subprocess.run(run_command, capture_output=True, text=True, timeout=args.timeout, cwd=repo)
except subprocess.TimeoutExpired:
    finish(False, f"run still going after {args.timeout} s")
log = run.stdout + run.stderr
(work / "run.log").write_text(shlex.join(run_command) + "\n" + log)
lines = [line for line in log.splitlines() if line.strip()]
verdicts = [line for line in lines if line == "BENCH PASS" or re.fullmatch(r"BENCH FAIL( \d+ errors| watchdog)", line)]
if not verdicts:
    finish(False, f"the run gave no BENCH PASS or BENCH FAIL line (exit code {run.returncode}), see {work / 'run.log'}")
failures = [line for line in lines if re.match(r"BENCH FAIL \d+\.\d+ ns \[", line)]
for line in failures[:5]:
    print(line)

if not args.patch:
    if verdicts[-1] == "BENCH PASS" and not failures and run.returncode == 0:
        finish(True, "the RTL as it stands passes")
    finish(False, f"the RTL as it stands gave '{verdicts[-1]}' with {len(failures)} failures")

if verdicts[-1] == "BENCH PASS" or not failures:
    finish(False, "the run passed the RTL with the fault")
first = re.sub(r"^BENCH FAIL \d+\.\d+ ns \[[^]]*\] ", "", failures[0])
if not re.search(args.expect, first):
    finish(False, f"the first failure is '{first}', not the expected '{args.expect}'")
finish(True, f"caught: {first} ({len(failures)} failure lines, {verdicts[-1]})")
