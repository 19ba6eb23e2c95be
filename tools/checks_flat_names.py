#!/usr/bin/env python3
import argparse
import os
import re
import sys


def plain(name):
    return re.sub(r"_+", "_", re.sub(r"\W", "_", name)).strip("_")


def spef_escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="copies in which block instances have plain names")
    parser.add_argument("--blocks", nargs="+", required=True, help="module names of the blocks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--other", nargs="*", default=[], help="parasitics and dumps that name the instances")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        netlist = stream.read()
    pattern = re.compile(r"^\s*(?:%s)\s+(\\\S+|\w+)\s*\(" % "|".join(map(re.escape, arguments.blocks)), re.MULTILINE)
    names = [name.lstrip("\\") for name in pattern.findall(netlist)]
    if not names:
        print(f"FAIL: no instance of {' '.join(arguments.blocks)} in {arguments.netlist}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    # laypnr's read_spef -path finds no instance whose name holds brackets (STA-0276 for
    # g_tile_row[3].g_tile_column[3].u_tile, which find_instance does find), so the flat checks read copies of the
    # netlist, parasitics and dumps in which every block instance has the same plain name.
    for path in [arguments.netlist] + arguments.other:
        with open(path) as stream:
            text = stream.read()
        for name in names:
            text = text.replace("\\" + name + " ", plain(name) + " ")
            # only the whole name: the tie cells beside a block are named after it, with _N appended
            text = re.sub(re.escape(spef_escaped(name)) + r"(?![A-Za-z0-9_])", plain(name), text)
            text = text.replace(" " + name + " ", " " + plain(name) + " ")
        with open(os.path.join(arguments.out, os.path.basename(path)), "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
