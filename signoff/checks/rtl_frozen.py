#!/usr/bin/env python3
"""The RTL is frozen: every design file matches its recorded hash, and no file was added or removed."""
import argparse
import hashlib
import pathlib
import sys


def read_list(path):
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            raise ValueError(f"{path}:{number}: not a 'HASH  FILE' line: {line!r}")
        entries[parts[1]] = parts[0]
    if not entries:
        raise ValueError(f"{path}: no entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, type=pathlib.Path, help="hash list, one 'HASH  FILE' a line")
    parser.add_argument("--root", required=True, type=pathlib.Path, help="folder that holds the RTL")
    args = parser.parse_args()

    try:
        frozen = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    present = {str(path.relative_to(args.root.parent)) for path in args.root.rglob("*")
               if path.is_file() and path.suffix in (".sv", ".svh", ".v", ".vh")}
    failed = 0
    for name in sorted(frozen.keys() | present):
        if name not in present:
            print(f"FAIL: {name} is frozen but missing")
            failed += 1
        elif name not in frozen:
            print(f"FAIL: {name} is not in the frozen list")
            failed += 1
        elif hashlib.sha256((args.root.parent / name).read_bytes()).hexdigest() != frozen[name]:
            print(f"FAIL: {name} changed since the freeze")
            failed += 1
    passed = len(frozen.keys() | present) - failed
    print(f"FIGURE rtl_files_changed {failed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
