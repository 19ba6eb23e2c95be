#!/usr/bin/env python3
"""The level's sign-off configuration with another shape of the peak run as its power workload.

The drop item counts each hardened block of the level at the power of the block's own whole sign-off run under
build/signoff. Without that run the block counted as 0 W with no note (runs r93 and r94), so a level with blocks is
refused here unless every block has a whole run that holds a power figure.
"""
import argparse
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--shape", required=True, choices=["compact", "sliver", "row"])
parser.add_argument("--out", required=True)
parser.add_argument("--runs", default="build/signoff", help="folder of the whole sign-off runs, one per level")
parser.add_argument("--layout", help="another layout folder of the level, such as a placement draw's (build/d2/rast_top)")
args = parser.parse_args()

source = pathlib.Path(f"signoff/{args.level}.toml")
text, count = re.subn(r'^workload = "test=peak,shape=\w+"$', f'workload = "test=peak,shape={args.shape}"',
                      source.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"FAIL: {source} has {count} peak workload lines, expected 1")

# every hardened block of the level has a whole run with a power figure
missing = []
for block in sorted({macro["name"] for macro in tomllib.loads(source.read_text()).get("macro", [])}):
    report = pathlib.Path(args.runs) / block / "report.json"
    if not report.is_file():
        missing.append(f"{block}: no whole sign-off run ({report} is missing)")
        continue
    try:
        run = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        missing.append(f"{block}: {report} can't be read ({error})")
        continue
    power = run.get("figures", {}).get("power_mw")
    if run.get("not_run"):
        missing.append(f"{block}: the run in {report} is not whole (not run: {', '.join(run['not_run'])})")
    elif not isinstance(power, (int, float)) or power <= 0:
        missing.append(f"{block}: the run in {report} gives no power figure")
    else:
        print(f"{block}: counted at {power:.3f} mW from the whole run in {report} ({run.get('verdict')})")
if missing:
    for line in missing:
        print(f"FAIL: {line}")
    sys.exit(f"FAIL: the drop of {args.level} would count these blocks at 0 W; run their whole sign-off first")

# a draw's layout in place of the level's own, for the items that read only the layout
name = f"{args.level}-{args.shape}"
if args.layout:
    layout = args.layout.rstrip("/")
    text, count = re.subn(rf'^(synth|def|gds) = "build/{args.level}/', rf'\1 = "{layout}/', text, flags=re.M)
    if count != 3:
        sys.exit(f"FAIL: {source} has {count} of the 3 layout files under build/{args.level}/")
    name = f"{args.level}-{pathlib.Path(layout).parent.name}-{args.shape}"

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
target = out / f"{name}.toml"
target.write_text(text)
print(f"{target}: power workload test=peak,shape={args.shape}")
