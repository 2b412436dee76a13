#!/usr/bin/env python3
"""Clock-tree check of a built karisimbi_eq database at the three corners."""
import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import time

repo = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", nargs="?",
                    default=os.environ.get("CLOCK_CHECK_DATABASE", "build/flow/final.odb"))
parser.add_argument("--out", default="build/clock_check")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "kit"),
                    help="folder of the flow's SRAM views")
parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each corner")
parser.add_argument("--sdc", default="constraints/karisimbi_eq_func.sdc", help="functional constraints of the grade")
args = parser.parse_args()

corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
clocks = ["core_clk", "cfg_clk", "fe_clk", "fec_clk"]
insertion_clock = "core_clk"
insertion_corner = "ss_100C_1v60"
insertion_limit = 3.5
skew_limit = 0.7
slew_limit = 1.0

database = pathlib.Path(os.path.abspath(repo / args.database))
kit = pathlib.Path(os.path.abspath(repo / args.kit))
out = pathlib.Path(os.path.abspath(repo / args.out))
out.mkdir(parents=True, exist_ok=True)
(out / "report.txt").unlink(missing_ok=True)
reasons = []


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# One session per corner
# A generated clock's latency can leak between corners loaded in one session, so each corner has its own.
results = {}
for corner in corners:
    log = out / f"{corner}.log"
    result = out / f"{corner}.txt"
    result.unlink(missing_ok=True)
    spef = out / f"{corner}.spef"
    spef.unlink(missing_ok=True)
    env = dict(os.environ, CLOCK_CHECK_DATABASE=str(database), CLOCK_CHECK_CORNER=corner,
               CLOCK_CHECK_KIT=str(kit), CLOCK_CHECK_SDC=str(repo / args.sdc), CLOCK_CHECK_SPEF=str(spef), CLOCK_CHECK_OUT=str(out))
    start = time.time()
    try:
        with open(log, "w") as stream:
            run = subprocess.run(["openroad", "-no_init", "-exit", str(repo / "scripts" / "clock_check.tcl")],
                                 cwd=repo, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = run.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = str(error)
    print(f"clock_check: {corner} {time.time() - start:.0f} s, log {log}", flush=True)
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
              if line.startswith("Error") or "[ERROR" in line]
    if status != 0 or errors or not result.is_file():
        reasons.append(f"{corner} did not run ({status}{': ' + errors[0] if errors else ''})")
        continue
    results[corner] = result.read_text().splitlines()

# Results of each corner
# Every line must parse and every kind of line must be there, or the corner fails.
line_forms = {
    "corner": re.compile(r"corner (\S+)$"),
    "parasitics": re.compile(r"parasitics (extracted|placement estimate)$"),
    "clock": re.compile(r"clock (\S+) sinks (\d+)(?: samples (\d+) min (\S+) mean (\S+) max (\S+) "
                        r"earliest (\S+) (rise|fall) latest (\S+) (rise|fall))?$"),
    "unclocked": re.compile(r"unclocked (\d+)(?: (.*))?$"),
    "bare": re.compile(r"bare (\d+)(?: (.*))?$"),
    "slew": re.compile(r"slew pins (\d+) max (\S+) at (\S+)$"),
    "end": re.compile(r"end$"),
}
figures = {}
parasitics = set()
for corner, lines in results.items():
    found = {"clocks": {}}
    try:
        for line in lines:
            kind = line.split(" ", 1)[0]
            match = line_forms[kind].match(line) if kind in line_forms else None
            if match is None:
                raise ValueError(f"unparsed line '{line}'")
            if kind == "clock":
                name, sinks = match.group(1), int(match.group(2))
                if sinks == 0:
                    found["clocks"][name] = None
                    continue
                if match.group(3) is None:
                    raise ValueError(f"no figures in '{line}'")
                low, mean, high = (number(match.group(index)) for index in (4, 5, 6))
                if not low <= mean <= high:
                    raise ValueError(f"unordered figures '{line}'")
                found["clocks"][name] = {"sinks": sinks, "min": low, "mean": mean, "max": high,
                                         "earliest": match.group(7), "latest": match.group(9)}
            elif kind == "slew":
                if int(match.group(1)) == 0:
                    raise ValueError("no clock-network pins")
                found["slew"] = (number(match.group(2)), match.group(3))
            elif kind in ("unclocked", "bare"):
                found[kind] = (int(match.group(1)), match.group(2) or "")
            else:
                found[kind] = match.group(1) if match.groups() else True
        if found.get("corner") != corner or not set(line_forms) - {"clock"} <= set(found):
            raise ValueError("incomplete results")
    except ValueError as error:
        reasons.append(f"{corner}: {error}")
        continue
    parasitics.add(found["parasitics"])
    figures[corner] = found

# Judgement
for corner, found in figures.items():
    for clock in clocks:
        if found["clocks"].get(clock) is None:
            reasons.append(f"{clock} has no sinks at {corner}")
    for clock, spread in found["clocks"].items():
        if spread is None:
            continue
        spread["skew"] = spread["max"] - spread["min"]
        if spread["skew"] > skew_limit:
            reasons.append(f"{clock} skew {spread['skew']:.3f} ns at {corner}")
        if clock == insertion_clock and corner == insertion_corner and spread["max"] > insertion_limit:
            reasons.append(f"{clock} insertion {spread['max']:.3f} ns at {corner}")
    core, config = found["clocks"].get("core_clk"), found["clocks"].get("cfg_clk")
    if core and config:
        found["combined"] = max(core["max"], config["max"]) - min(core["min"], config["min"])
        if found["combined"] > skew_limit:
            reasons.append(f"core_clk with cfg_clk skew {found['combined']:.3f} ns at {corner}")
    if found["slew"][0] > slew_limit:
        reasons.append(f"clock slew {found['slew'][0]:.3f} ns at {found['slew'][1]} at {corner}")
    if found["unclocked"][0]:
        reasons.append(f"{found['unclocked'][0]} register clock pins reached by no clock at {corner}")
    if found["bare"][0]:
        reasons.append(f"{found['bare'][0]} clock nets without wire load at {corner} ({found['bare'][1]})")
if not figures:
    reasons.append("no results")
if len(parasitics) > 1:
    reasons.append("corners differ in their parasitics")

# Report
if parasitics == {"placement estimate"}:
    source = "placement estimate (the database has no routed wires)"
elif parasitics == {"extracted"}:
    source = "extracted with the kit's maximum, nominal and minimum rules at ss, tt and ff"
else:
    source = "none"
lines = [
    f"Clock check of {args.database}; parasitics: {source}",
    "Latency is the late (max) arrival at each sink after the clock edge at its port, with the port's driving",
    "cell, the derates and, for core_clk, the root gates included, at every edge the sink launches or captures",
    "on (SRAM clock pins at both). Skew is the spread of that arrival over the sinks.",
    "",
    f"{'clock':<9} {'corner':<13} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  latest sink",
]
for corner, found in figures.items():
    for clock, spread in sorted(found["clocks"].items()):
        if spread is None:
            lines.append(f"{clock:<9} {corner:<13} {0:>6}")
            continue
        lines.append(f"{clock:<9} {corner:<13} {spread['sinks']:>6} {spread['min']:>7.3f} {spread['mean']:>7.3f} "
                     f"{spread['max']:>7.3f} {spread['skew']:>7.3f}  {spread['latest']}")
lines.append("")
for corner, found in figures.items():
    if "combined" in found:
        lines.append(f"core_clk with cfg_clk {corner:<13} skew {found['combined']:.3f} ns")
for corner, found in figures.items():
    lines.append(f"clock slew {corner:<13} worst {found['slew'][0]:.3f} ns at {found['slew'][1]}")
lines.append("")
lines.append("CLOCK CHECK FAIL " + "; ".join(reasons) if reasons else "CLOCK CHECK PASS")
(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if reasons else 0)
