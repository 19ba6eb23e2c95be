import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, type=pathlib.Path)
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

text = args.log.read_text()
figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE))
windows = dict((load, (start, end)) for load, start, end in
               re.findall(r"^pass: (\w+) load, (\S+) to (\S+) ns: activity", text, re.MULTILINE))

rows = []
missing = []
for load in ("full", "partial", "idle", "peak"):
    path = args.log.parent / (load + ".log")
    bench = path.read_text() if path.is_file() else ""
    run = re.search(r"^run (\w+) seed (\d+)$", bench, re.MULTILINE)
    values = [figures.get("power_%s_%s_mw" % (load, corner)) for corner in ("ss", "tt")]
    if run is None or run.group(1) != load or load not in windows or None in values:
        missing.append(load)
        continue
    plusargs = "+test=%s" % load
    if load == "peak":
        shape = re.search(r"^peak shape (\w+): load window", bench, re.MULTILINE)
        if shape is None:
            missing.append(load)
            continue
        plusargs += " +shape=%s" % shape.group(1)
    rows.append((load, "rast_tb %s, seed %s" % (plusargs, run.group(2)), "%s to %s" % windows[load], *values))
if missing:
    sys.exit("%s: no complete figures for the %s load" % (args.log, ", ".join(missing)))

full = {corner: float(rows[0][3 + index]) for index, corner in enumerate(("ss", "tt"))}
print("Standard-cell power of rast_top with its sixteen tiles, from the routed netlist %s" % args.netlist)
print("and the testbench's activity at 943 ps (make check-power-rast_top).")
print()
print("%-8s %-40s %-18s %9s %9s %9s %9s" % ("load", "activity run", "window (ns)", "SS (mW)", "of full", "TT (mW)",
                                             "of full"))
for load, run, window, slow, typical in rows:
    print("%-8s %-40s %-18s %9s %8.1f%% %9s %8.1f%%" % (load, run, window, slow, 100 * float(slow) / full["ss"],
                                                          typical, 100 * float(typical) / full["tt"]))
print()
print("Each load is averaged over its run's load window. Full load is the reference of both limits.")
print("Limits at SS: idle at most 15% and partial at most 45% of full load. The check's verdicts:")
for line in re.findall(r"^((?:pass|FAIL): (?:idle|partial) load at SS.*)$", text, re.MULTILINE):
    print("  " + line)
