#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="folder of NET.voltage.csv files")
parser.add_argument("--sizes", help="floorplan_sizes.tcl of the top; without it the map is one tile's, read by quarter")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--powers", help="the sign-off's power/instances.tsv, for the power drawn in each region")
parser.add_argument("--places", help="instance, x and y of each cell's centre in um, tab-separated, for --powers")
args = parser.parse_args()

sizes = {}
if args.sizes:
    for line in pathlib.Path(args.sizes).read_text().splitlines():
        found = re.match(r"set (\w+) ([-\d.]+)$", line)
        if found:
            sizes[found.group(1)] = float(found.group(2))


def region(x, y):
    if not sizes:
        return ("south" if y < middle[1] else "north") + ("-west" if x < middle[0] else "-east") + " quarter"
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
        return "tile pins"
    if column:
        return "row channels"
    if row:
        return "column channels"
    return "channel crossings"


# worst pin of each region, and its mean
for path in sorted(pathlib.Path(args.map).glob("*.voltage.csv")):
    net = path.name.split(".")[0]
    worst = {}
    total = {}
    with path.open() as stream:
        places = [(float(row["X location"]), float(row["Y location"])) for row in csv.DictReader(stream)]
    middle = [(min(axis) + max(axis)) / 2 for axis in zip(*places)]
    with path.open() as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = 1000 * (args.volts - volts if volts > args.volts / 2 else volts)
            name = region(float(row["X location"]), float(row["Y location"]))
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
            count, sum_mv = total.get(name, (0, 0.0))
            total[name] = (count + 1, sum_mv + drop)
    for name in sorted(worst):
        drop, instance, x, y = worst[name]
        count, sum_mv = total[name]
        print(f"{net} {name:18s} {drop:7.2f} mV {100 * drop / 1000 / args.volts:6.3f}%  mean {sum_mv / count:5.2f} mV  "
              f"{instance} ({float(x):.2f}, {float(y):.2f})")


# power drawn in each region, from the instance table and the cells' places
if args.powers and args.places:
    places = {}
    with open(args.places) as stream:
        for line in stream:
            name, x, y = line.rstrip("\n").split("\t")
            places[name.replace("\\", "")] = (float(x), float(y))
    drawn = {}
    with open(args.powers) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "instance" or row[0] not in places:
                continue
            name = region(*places[row[0]])
            drawn[name] = drawn.get(name, 0.0) + float(row[-1])
    for name in sorted(drawn):
        print(f"power {name:18s} {1000 * drawn[name]:7.2f} mW")
