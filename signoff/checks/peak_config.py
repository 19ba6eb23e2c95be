#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--shape", required=True)
parser.add_argument("--bench", required=True, help="folder of the patched testbench copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
bench = pathlib.Path(args.bench)

# design description: patched bench files and the peak runs
design = json.loads(pathlib.Path(f"designs/{args.level}.json").read_text())
files = design["bench"]["files"]
patched = [name for name in files if (bench / name).is_file()]
if not patched:
    sys.exit(f"FAIL: no bench file of {args.level} has a patched copy in {bench}")
design["bench"]["files"] = [str(bench / name) if name in patched else name for name in files]
runs = design["bench"]["plusargs"]
for shape in ("sliver", "row"):
    run = f"+test=peak +shape={shape}"
    if run not in runs:
        runs.append(run)
(out / f"{args.level}.json").write_text(json.dumps(design, indent=1) + "\n")

# configuration: that description and the peak run over its load window
text = pathlib.Path(f"signoff/{args.level}.toml").read_text()
text, count = re.subn(r'^design = ".*"$', f'design = "{out}/{args.level}.json"', text, flags=re.M)
if count != 1:
    sys.exit(f"FAIL: signoff/{args.level}.toml has {count} design lines, expected 1")
head, power, tail = text.partition("\n[power]\n")
if not power or re.search(r"^\[", tail, flags=re.M):
    sys.exit(f"FAIL: signoff/{args.level}.toml does not end with its [power] table")
text = head + f'\n[power]\nworkload = "test=peak,shape={args.shape}"\nfrom_ns = "load_start_ns"\nto_ns = "load_end_ns"\n'
(out / f"{args.level}.toml").write_text(text)
print(f"{out}/{args.level}.toml: power workload test=peak,shape={args.shape}, bench files patched: {', '.join(patched)}")
