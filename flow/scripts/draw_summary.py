#!/usr/bin/env python3
"""Figures of one routed draw of the top, for comparing draws.

From the draw's build folder: the global route's overflow (total from the router's log, and by region from its
congestion report through overflow_regions.py), the ECO's rounds with the flow timer's setup and hold after each,
the clock tree's cells (clock buffers, delay buffers and clock gates in the final netlist) and the routed wire.
From a sign-off run on that layout (--run, optional): its setup and hold slack, its drop on each net, the clock
tree's power in its instance table, and the drop by region through drop_regions.py.

usage: draw_summary.py --build build/d2/rast_top [--run build/signoff_draw/d2-row]
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

CLOCK_CELL = re.compile(r"^(clkbuf_|clock_|\w*_clock_)")

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--build", required=True, type=pathlib.Path)
parser.add_argument("--run", type=pathlib.Path)
args = parser.parse_args()
here = pathlib.Path(__file__).parent
build = args.build


def need(path):
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")
    return path


# global route
route_log = need(build / "logs" / "route.log").read_text()
total = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", route_log, re.M)
if not total:
    sys.exit(f"FAIL: no total overflow line in {build / 'logs' / 'route.log'}")
print(f"global route overflow: {total[-1]} tracks")
regions = subprocess.run([sys.executable, str(here / "overflow_regions.py"), "--report",
                          str(need(build / "6_overflow.rpt")), "--sizes", str(need(build / "floorplan_sizes.tcl"))],
                         capture_output=True, text=True, check=True).stdout
for line in regions.splitlines():
    print(f"  {line}")

# ECO rounds
eco_log = need(build / "logs" / "eco.log").read_text()
rounds = re.findall(r"^eco: round (\d+)$", eco_log, re.M)
readings = re.findall(r"^setup (-?[\d.]+) ps, hold (-?[\d.]+) ps", eco_log, re.M)
if not rounds or not readings:
    sys.exit(f"FAIL: no ECO round in {build / 'logs' / 'eco.log'}")
print(f"ECO rounds: {len(rounds)}; flow timer before: setup {readings[0][0]} ps, hold {readings[0][1]} ps; "
      f"after: setup {readings[-1][0]} ps, hold {readings[-1][1]} ps")

# clock tree cells and wire
netlist = need(build / "8_ports.v").read_text()
instances = re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", netlist, re.M)
buffers = sum(1 for cell, name in instances if CLOCK_CELL.match(name.lstrip("\\")))
delays = sum(1 for cell, name in instances if name.lstrip("\\").startswith("clock_delay_"))
gates = sum(1 for cell, name in instances if cell.startswith("ICGx"))
print(f"clock tree cells: {buffers + gates} ({buffers} buffers, {delays} of them delay buffers, {gates} gates)")
wire = re.findall(r"^Total wire length = (\d+) um", need(build / "logs" / "port_eco.log").read_text(), re.M)
if not wire:
    sys.exit(f"FAIL: no wire length in {build / 'logs' / 'port_eco.log'}")
print(f"routed wire: {int(wire[-1]):,} um")

if args.run:
    figures = json.loads(need(args.run / "report.json").read_text()).get("figures", {})
    for name in ["setup_slack_ns", "hold_slack_ns"]:
        value = figures.get(name)
        print(f"sign-off {name[:-3].replace('_', ' ')}: " + ("not in this run" if value is None else
                                                              f"{1000 * value:+.1f} ps"))
    table = need(args.run / "power" / "instances.tsv")
    clock_w = 0.0
    for line in table.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if CLOCK_CELL.match(fields[0].lstrip("\\")) or fields[1].startswith("ICGx"):
            clock_w += float(fields[-1])
    print(f"clock tree power in the sign-off's instance table: {1000 * clock_w:.3f} mW")
    drop = subprocess.run([sys.executable, str(here / "drop_regions.py"), "--map", str(args.run / "ir"),
                           "--sizes", str(build / "floorplan_sizes.tcl")], capture_output=True, text=True, check=True)
    for line in drop.stdout.splitlines():
        print(f"  {line}")
