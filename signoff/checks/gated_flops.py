#!/usr/bin/env python3
import argparse
import collections
import sys

import netlist


class ClockTracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.sources = {}
        self.summaries = {}

    def driver(self, module, bit):
        if module.name not in self.drivers:
            self.drivers[module.name] = netlist.drivers(module, self.cells, self.modules)
        return self.drivers[module.name].get(bit)

    # what drives a clock net: a gate, an input port of the module, or something else
    def source(self, module, bit, depth=0):
        bit = module.resolve(bit)
        key = (module.name, bit)
        if key in self.sources:
            return self.sources[key]
        if depth > 200:
            raise netlist.NetlistError(f"{module.name}: clock path through {bit} does not end")
        found = self.driver(module, bit)
        if found is None:
            if bit in module.port_bits("input"):
                result = ("port", bit)
            else:
                result = ("free", f"{bit} has no driver")
        else:
            instance, pin, offset = found
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                result = self.source(inner, inner.bits(pin)[offset], depth + 1)
                if result[0] == "port":
                    index = inner.port_bit_index(result[1])
                    result = self.source(module, self.connection(instance, index), depth + 1)
            else:
                cell = self.cells[instance.cell]
                if cell.kind == "gate":
                    result = ("gated", instance.name)
                elif cell.kind in ("buffer", "inverter"):
                    result = self.source(module, instance.pins[cell.inputs[0]][0], depth + 1)
                else:
                    result = ("free", f"{instance.name} ({instance.cell})")
        self.sources[key] = result
        return result

    @staticmethod
    def connection(instance, index):
        port, offset = index
        return instance.pins[port][offset]

    # flops of a module and its blocks: gated, free, or clocked from one of its input ports
    def summary(self, module):
        if module.name in self.summaries:
            return self.summaries[module.name]
        counts = collections.Counter()
        free = []
        for instance in module.instances:
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                inner_counts, inner_free = self.summary(inner)
                for key, count in inner_counts.items():
                    if key[0] == "port":
                        result = self.source(module, self.connection(instance, inner.port_bit_index(key[1])))
                        key = result if result[0] == "port" else (result[0],)
                        if result[0] == "free":
                            free.append(f"{count} flops of {instance.name} ({result[1]})")
                    counts[key] += count
                free.extend(f"{instance.name}/{name}" for name in inner_free)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                if any(instance.pins.values()):
                    raise netlist.NetlistError(f"{instance.name}: cell {instance.cell} is in no library or netlist")
                continue
            if cell.kind != "flop":
                continue
            clock = instance.pins.get(cell.clock_pins[0], [])
            if len(clock) != 1:
                raise netlist.NetlistError(f"{instance.name}: clock pin not connected")
            result = self.source(module, clock[0])
            if result[0] == "port":
                counts[result] += 1
                free.append(instance.name)
            else:
                counts[(result[0],)] += 1
                if result[0] == "free":
                    free.append(f"{instance.name} ({result[1]})")
        self.summaries[module.name] = (counts, free)
        return counts, free


def main():
    parser = argparse.ArgumentParser(description="share of flops whose clock passes an integrated clock gate")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", action="append", required=True,
                        help="the files of one netlist, the level's own first; may be given once for each stage")
    parser.add_argument("--min-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        cells = netlist.read_liberty(arguments.liberty)
    except netlist.NetlistError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    shares = []
    for files in arguments.netlist:
        label = files[0]
        try:
            modules = netlist.read_netlists(files)
            if arguments.top not in modules:
                raise netlist.NetlistError(f"no module {arguments.top}")
            counts, free = ClockTracer(modules, cells).summary(modules[arguments.top])
        except netlist.NetlistError as error:
            print(f"FAIL: {label}: {error}")
            failed += 1
            continue
        total = sum(counts.values())
        gated = counts[("gated",)]
        if total == 0:
            print(f"FAIL: {label}: no flops found")
            failed += 1
            continue
        share = 100.0 * gated / total
        shares.append(share)
        verdict = "pass" if share >= arguments.min_pct else "FAIL"
        passed += verdict == "pass"
        failed += verdict == "FAIL"
        names = [name.replace("\\", "") for name in free[:4]]
        example = f", not gated: {', '.join(names)}" if names else ""
        print(f"{verdict}: {label}: {gated} of {total} flops behind clock gates, {share:.2f}% against "
              f"{arguments.min_pct:g}% at least{example}")

    if shares:
        print(f"FIGURE gated_flops_pct {min(shares):.2f}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
