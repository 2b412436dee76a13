#!/usr/bin/env python3
"""Before-and-after table of two releases, as reStructuredText, from their build and check results."""
# Usage: scripts/release_table.py --column NAME FLOW_OUT SIGNOFF_REPORT CLOCK_REPORT POWER_REPORT [--column ...]
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"RELEASE TABLE FAIL: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def match(pattern, text, source):
    found = re.search(pattern, text, flags=re.M)
    if not found:
        fail(f"no line matching '{pattern}' in {source}")
    return found


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--column", nargs=5, action="append", required=True,
                       metavar=("NAME", "FLOW_OUT", "SIGNOFF_REPORT", "CLOCK_REPORT", "POWER_REPORT"))
args = arguments.parse_args()

columns = []
for name, flow_out, signoff_report, clock_report, power_report in args.column:
    figures = json.loads(read(signoff_report))["figures"]
    values = {"name": name}

    # Slack per mode and corner
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{signoff_report} has no figure {key}")
                values[key] = f"{figures[key]:+.3f}"

    # Clock trees
    clocks = read(clock_report)
    if not re.search(r"^CLOCK CHECK PASS", clocks, flags=re.M):
        fail(f"{clock_report} does not end in CLOCK CHECK PASS")
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        row = match(rf"^core_clk\s+{corner}\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", clocks, clock_report)
        values[f"insertion_{corner}"] = f"{float(row.group(3)):.3f}"
        values[f"skew_{corner}"] = f"{float(row.group(4)):.3f}"
        both = match(rf"^core_clk with cfg_clk {corner}\s+skew (\S+) ns", clocks, clock_report)
        values[f"skew_cfg_{corner}"] = f"{float(both.group(1)):.3f}"

    # Cells, area and utilization
    synthesis = read(Path(flow_out) / "logs/1_synth.log")
    floorplan = read(Path(flow_out) / "logs/3_floorplan.log")
    placement = read(Path(flow_out) / "logs/6_detail_place.log")
    start = match(r"^Floorplan: cells (\d+) um2, macros (\d+) um2, .* drawn (\d+) um2", floorplan,
                  f"{flow_out}/logs/3_floorplan.log")
    placed = re.findall(r"^Design area (\d+) um\^2", placement, flags=re.M)
    if not placed:
        fail(f"no design area in {flow_out}/logs/6_detail_place.log")
    core = float(start.group(3))
    values["synth_cells"] = f"{figures['synth_cells']:,.0f}"
    values["placed_cells"] = f"{figures['placed_cells']:,.0f}"
    values["cell_area"] = f"{figures['cell_area_um2']:,.0f}"
    values["start_util"] = f"{100.0 * (float(start.group(1)) + float(start.group(2))) / core:.2f}%"
    values["placed_util"] = f"{100.0 * float(placed[-1]) / core:.2f}%"
    values["final_util"] = f"{figures['utilisation_pct']:.2f}%"
    values["wire"] = f"{figures['wire_length_um'] / 1e6:.3f} m"

    # Power, drop and throughput
    power = read(power_report)
    ratio = match(r"^POWER RATIO PASS (\S+)%", power, power_report)
    load = match(r"^full load\s+\S+\s+\S+\s+\S+\s+(\S+)", power, power_report)
    values["power"] = f"{figures['power_mw']:.1f} mW"
    values["cell_power"] = f"{float(load.group(1)):.1f} mW"
    values["ratio"] = f"{float(ratio.group(1)):.2f}%"
    values["ir"] = f"{figures['ir_drop_pct']:.2f}% ({figures['ir_drop_mv']:.1f} mV)"
    values["block_cycles"] = f"{figures['bench_block_cycles']:.0f}"
    values["period"] = f"{figures['period_ns']:.3f} ns"
    columns.append(values)

rows = [("core_clk period", "period")]
for mode in ("func", "shift"):
    for check in ("setup", "hold"):
        for corner, short in (("ss_100C_1v60", "ss"), ("tt_025C_1v80", "tt"), ("ff_n40C_1v95", "ff")):
            rows.append((f"{mode} {check} slack at {short} (ns)", f"{check}_slack_{mode}_{corner}_ns"))
for corner, short in (("ss_100C_1v60", "ss"), ("tt_025C_1v80", "tt"), ("ff_n40C_1v95", "ff")):
    rows.append((f"core_clk insertion, latest sink, at {short} (ns)", f"insertion_{corner}"))
for corner, short in (("ss_100C_1v60", "ss"), ("tt_025C_1v80", "tt"), ("ff_n40C_1v95", "ff")):
    rows.append((f"core_clk skew, and with cfg_clk, at {short} (ns)", (f"skew_{corner}", f"skew_cfg_{corner}")))
rows += [
    ("synthesized cells", "synth_cells"),
    ("placed cells at sign-off", "placed_cells"),
    ("cell area at sign-off (um2)", "cell_area"),
    ("starting utilization", "start_util"),
    ("utilization after detailed placement", "placed_util"),
    ("utilization at sign-off", "final_util"),
    ("wire length", "wire"),
    ("power at sign-off (SRAMs estimated)", "power"),
    ("standard-cell power at full load, tt", "cell_power"),
    ("stopped against full load", "ratio"),
    ("static IR drop, worst rail", "ir"),
    ("block_cycles", "block_cycles"),
]

print(".. Generated by scripts/release_table.py; do not edit by hand.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - figure")
for column in columns:
    print(f"     - {column['name']}")
for label, key in rows:
    print(f"   * - {label}")
    for column in columns:
        if isinstance(key, tuple):
            print(f"     - {column[key[0]]}, {column[key[1]]}")
        else:
            print(f"     - {column[key]}")
