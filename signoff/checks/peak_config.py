#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--shape", required=True, choices=["compact", "sliver", "row"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the level's configuration with another shape of the peak run as its power workload
source = pathlib.Path(f"signoff/{args.level}.toml")
text, count = re.subn(r'^workload = "test=peak,shape=\w+"$', f'workload = "test=peak,shape={args.shape}"',
                      source.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"FAIL: {source} has {count} peak workload lines, expected 1")

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
target = out / f"{args.level}-{args.shape}.toml"
target.write_text(text)
print(f"{target}: power workload test=peak,shape={args.shape}")
