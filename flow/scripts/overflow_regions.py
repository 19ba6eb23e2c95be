#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the global route's congestion report")
parser.add_argument("--sizes", required=True, help="floorplan_sizes.tcl of the top")
args = parser.parse_args()

sizes = {}
for line in pathlib.Path(args.sizes).read_text().splitlines():
    found = re.match(r"set (\w+) ([-\d.]+)$", line)
    if found:
        sizes[found.group(1)] = float(found.group(2))


def region(x, y):
    x0, y0 = sizes["array_x0"], sizes["array_y0"]
    x1, y1 = x0 + sizes["array_width"], y0 + sizes["array_height"]
    if y < y0:
        return "south band"
    if y > y1:
        return "north band"
    if x < x0:
        return "west strip"
    if x > x1:
        return "east strip"
    column = (x - x0) % (sizes["tile_width"] + sizes["channel"]) < sizes["tile_width"]
    row = (y1 - y) % (sizes["tile_height"] + sizes["channel"]) < sizes["tile_height"]
    if column and row:
        return "over the tiles"
    if column:
        return "row channels"
    if row:
        return "column channels"
    return "channel crossings"


# tracks over capacity in each region, by direction
overflow = {}
kind = None
amount = 0
for line in pathlib.Path(args.report).read_text().splitlines():
    if line.startswith("violation type:"):
        kind = line.split(":")[1].strip().split()[0].lower()
    found = re.search(r"congestion:(\d+)", line)
    if found:
        amount = int(found.group(1))
    found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if found:
        x = (float(found.group(1)) + float(found.group(3))) / 2
        y = (float(found.group(2)) + float(found.group(4))) / 2
        key = (region(x, y), kind)
        overflow[key] = overflow.get(key, 0) + amount
for (name, direction), tracks in sorted(overflow.items()):
    print(f"{name:18s} {direction:10s} {tracks:6d}")
print(f"{'total':18s} {'':10s} {sum(overflow.values()):6d}")
