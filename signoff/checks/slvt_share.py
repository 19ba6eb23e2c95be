#!/usr/bin/env python3
import argparse
import collections
import sys

import netlist


# cells of a module and of its blocks; fill, decap and taps have no timing model and are not counted
def count_cells(module, modules, slvt_cells, cells, totals):
    if module.name in totals:
        return totals[module.name]
    own = collections.Counter()
    blocks = collections.Counter()
    unknown = set()
    for instance in module.instances:
        if instance.cell in modules:
            blocks[instance.cell] += 1
        elif instance.cell in cells:
            own["all"] += 1
            own["slvt"] += instance.cell in slvt_cells
        elif any(instance.pins.values()):
            unknown.add(instance.cell)
    if unknown:
        raise netlist.NetlistError(f"{module.name}: cells in no library: {', '.join(sorted(unknown)[:5])}")
    total = collections.Counter(own)
    for name, copies in blocks.items():
        inner = count_cells(modules[name], modules, slvt_cells, cells, totals)
        for key in ("all", "slvt"):
            total[key] += copies * inner[key]
    totals[module.name] = total
    print(f"note: {module.name} has {own['slvt']} SLVT of {own['all']} cells of its own"
          + "".join(f", {copies} x {name}" for name, copies in blocks.items()))
    return total


def main():
    parser = argparse.ArgumentParser(description="share of super-low threshold cells over every level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist and those of its blocks")
    parser.add_argument("--liberty", nargs="+", required=True, help="regular and low threshold libraries")
    parser.add_argument("--slvt-liberty", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--aim-pct", type=float, required=True)
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        slvt_cells = set(netlist.read_liberty(arguments.slvt_liberty))
        cells = set(netlist.read_liberty(arguments.liberty)) | slvt_cells
        modules = netlist.read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        total = count_cells(modules[arguments.top], modules, slvt_cells, cells, {})
        if total["all"] == 0:
            raise netlist.NetlistError("no cells found")
    except netlist.NetlistError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    share = 100.0 * total["slvt"] / total["all"]
    verdict = "pass" if share <= arguments.max_pct else "FAIL"
    passed += verdict == "pass"
    failed += verdict == "FAIL"
    print(f"{verdict}: {arguments.top} over all levels: {total['slvt']} of {total['all']} cells SLVT, "
          f"{share:.2f}% against {arguments.max_pct:g}% at most")
    if share > arguments.aim_pct:
        print(f"note: above the aim of {arguments.aim_pct:g}%")
    print(f"FIGURE slvt_pct {share:.2f}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
