#!/usr/bin/env python3
"""Four-state reset check of karisimbi_eq in Icarus Verilog."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

repo = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl-root", default=str(repo), help="folder that holds the design's rtl/ files")
parser.add_argument("--out", default=str(repo / "build" / "xcheck"))
# Under make signoff and CI the run shares the machine with the flows; beside two of them the
# simulation of release 1.2's RTL took over 170 s, so the limit is set well above that.
parser.add_argument("--timeout", type=int, default=420, help="seconds allowed for the simulation")
args = parser.parse_args()

rtl_root = pathlib.Path(args.rtl_root).resolve()
out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"xcheck: {message}")
    print("XCHECK FAIL")
    sys.exit(1)


# Icarus 12 rejects the constant functions of keq_carry_save, so 13 or later is needed
iverilog = shutil.which("iverilog")
if iverilog is None:
    fail("iverilog not found")
vvp = pathlib.Path(iverilog).resolve().parent / "vvp"
if not vvp.is_file():
    fail(f"no vvp next to {iverilog}")
version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
version = version[0] if version else ""
major = re.search(r"version (\d+)\.", version)
if major is None or int(major.group(1)) < 13:
    fail(f"{iverilog} gives '{version}', version 13 or later is needed")
print(f"xcheck: {version}")

design = json.loads((repo / "design.json").read_text())

# The kit's SRAM models, copied for Icarus. They state no timescale, which Icarus would take as 1 s,
# and they use the memory array before declaring it, which Icarus rejects.
sram_dir = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
models = []
for master in design["macros"]:
    source = sram_dir / f"{master}.v"
    if not source.is_file():
        fail(f"no SRAM model {source}")
    text = source.read_text()
    memory = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, flags=re.M)
    text, verbose = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
    if memory is None or verbose != 1:
        fail(f"{source}: the model has changed")
    text = text.replace(memory.group(0), "")
    text, moved = re.subn(r"^(\s*parameter T_HOLD\b.*\n)", r"\1" + memory.group(0), text, count=1, flags=re.M)
    if moved != 1:
        fail(f"{source}: the model has changed")
    model = out / f"{master}.v"
    model.write_text("`timescale 1ns/1ps\n" + text)
    models.append(model)

# Compile
rtl = [rtl_root / name for name in design["files"]]
missing = [str(path) for path in rtl if not path.is_file()]
if missing:
    fail("missing RTL: " + " ".join(missing))
bench = repo / "tests/xcheck/karisimbi_eq_xcheck_tb.sv"
gate = repo / "tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v"
image = out / "xcheck.vvp"
image.unlink(missing_ok=True)
command = [iverilog, "-g2012", "-o", str(image), "-s", "karisimbi_eq_xcheck_tb"]
command += [str(path) for path in rtl + models] + [str(gate), str(bench)]
compile_run = subprocess.run(command, capture_output=True, text=True)
(out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
messages = (compile_run.stdout + compile_run.stderr).splitlines()
errors = [line for line in messages if "error" in line or "syntax" in line]
for line in list(dict.fromkeys(errors))[:20]:
    print(line)
sorry = sorted({line.split(": sorry")[0] for line in messages if ": sorry:" in line})
if sorry:
    print(f"xcheck: iverilog gives {len(sorry)} 'sorry' notes, listed in {out / 'compile.log'}")
if compile_run.returncode != 0 or not image.is_file():
    fail(f"iverilog failed with exit code {compile_run.returncode}")

# Simulate from the repository root, where the sample file is found
samples = repo / "tests/cases/short/samples.hex"
try:
    sim_run = subprocess.run([str(vvp), "-n", str(image), f"+samples={samples}"], capture_output=True, text=True,
                             timeout=args.timeout, cwd=repo)
except subprocess.TimeoutExpired:
    fail(f"simulation still running after {args.timeout} s")
log = sim_run.stdout + sim_run.stderr
(out / "sim.log").write_text(log)
lines = [line for line in log.splitlines() if line.strip()]
last = lines[-1] if lines else ""
for line in lines[:-1]:
    if line.startswith("xcheck:") or re.match(r"[\d.]+ ns: ", line):
        print(line)
print(last)

counted = re.search(r"^xcheck: (\d+) output samples checked", log, flags=re.M)
if sim_run.returncode != 0 or last != "XCHECK PASS":
    sys.exit(1)
if counted is None or int(counted.group(1)) == 0:
    fail("no output samples were checked")
