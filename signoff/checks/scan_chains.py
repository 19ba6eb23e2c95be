#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

import netlist

SCAN_PIN = "SI"
LATCH_PIN = "D"


class ChainTracer:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.outputs = {}
        self.chains = {}
        self.flop_counts = {}

    def module_loads(self, module):
        if module.name not in self.loads:
            found = collections.defaultdict(list)
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for offset, bit in enumerate(bits):
                        found[module.resolve(bit)].append((instance, pin, offset))
            self.loads[module.name] = found
        return self.loads[module.name]

    def flops(self, module):
        if module.name not in self.flop_counts:
            count = 0
            for instance in module.instances:
                if instance.cell in self.modules:
                    count += self.flops(self.modules[instance.cell])
                elif instance.cell in self.cells and self.cells[instance.cell].kind == "flop":
                    count += 1
            self.flop_counts[module.name] = count
        return self.flop_counts[module.name]

    # the next element of a chain behind a net, through buffers and inverters
    def hops(self, module, bit, invert, depth=0):
        bit = module.resolve(bit)
        found = []
        if module.name not in self.outputs:
            self.outputs[module.name] = set(module.port_bits("output"))
        if bit in self.outputs[module.name] and bit.startswith(self.scan_out + "["):
            found.append(("port", bit, invert))
        for instance, pin, offset in self.module_loads(module).get(bit, []):
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                if pin == self.scan_in:
                    found.append(("block", (instance, inner.bits(pin)[offset]), invert))
                continue
            cell = self.cells.get(instance.cell)
            if cell is None or pin not in cell.inputs:
                continue
            if cell.kind == "flop" and pin == SCAN_PIN:
                found.append(("flop", instance, invert))
            elif cell.kind == "latch" and pin == LATCH_PIN:
                found.append(("latch", instance, invert))
            elif cell.kind in ("buffer", "inverter") and depth < 50:
                output = next(iter(cell.outputs))
                for next_bit in instance.pins.get(output, []):
                    found.extend(self.hops(module, next_bit, invert ^ (cell.kind == "inverter"), depth + 1))
        return found

    def output_bit(self, instance):
        cell = self.cells[instance.cell]
        pin = next(iter(cell.outputs))
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise netlist.NetlistError(f"{instance.name}: output {pin} is open")
        # the kit's scan flops drive QN alone, so every flop inverts the chain
        return bits[0], pin.endswith("N")

    # one chain from an input port bit of a module to an output port bit
    def chain(self, module, start):
        key = (module.name, start)
        if key in self.chains:
            return self.chains[key]
        bit = start
        length = 0
        invert = False
        members = set()
        while True:
            hops = self.hops(module, bit, invert)
            if len(hops) != 1:
                raise netlist.NetlistError(f"{module.name}: chain from {start} has {len(hops)} branches "
                                           f"after {length} flops, at net {bit}")
            kind, element, invert = hops[0]
            if kind == "port":
                result = (element, length, invert, members)
                self.chains[key] = result
                return result
            if kind == "block":
                instance, port_bit = element
                inner = self.modules[instance.cell]
                end, inner_length, inner_invert, _ = self.chain(inner, port_bit)
                name = (instance.name, port_bit)
                port, offset = inner.port_bit_index(end)
                bit = instance.pins[port][offset]
                length += inner_length
                invert ^= inner_invert
            else:
                name = element.name
                bit, inverting = self.output_bit(element)
                if kind == "flop":
                    length += 1
                    invert ^= inverting
            if name in members:
                raise netlist.NetlistError(f"{module.name}: chain from {start} loops at {name}")
            members.add(name)


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a netlist and shift a pattern through it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="the level's netlist and those of its blocks, every cell named as its model")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models for the simulation")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes TOP LOG FILES... +PLUSARGS")
    parser.add_argument("--apb-clock", action="store_true", help="the level has apb_pclk, shifted with clk")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    passed = failed = 0
    chains = []
    try:
        cells = netlist.read_liberty(arguments.liberty)
        modules = netlist.read_netlists(arguments.netlist)
        if arguments.top not in modules or "scan_in" not in modules[arguments.top].ranges:
            raise netlist.NetlistError(f"no module {arguments.top} with a scan_in bus")
    except netlist.NetlistError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    top = modules[arguments.top]
    tracer = ChainTracer(modules, cells, "scan_in", "scan_out")
    inputs = sorted(top.bits("scan_in"), key=lambda bit: int(bit[8:-1]))
    on_chains = 0
    for index, start in enumerate(inputs):
        try:
            end, length, invert, _ = tracer.chain(top, start)
        except netlist.NetlistError as error:
            print(f"FAIL: chain {index}: {error}")
            failed += 1
            continue
        on_chains += length
        chains.append((length, invert))
        ok = end == f"scan_out[{index}]" and length > 0
        print(f"{'pass' if ok else 'FAIL'}: chain {index} runs from {start} through {length} flops to {end}"
              f"{', inverted' if invert else ''}")
        passed += ok
        failed += not ok
    total = tracer.flops(top)
    ok = on_chains == total
    print(f"{'pass' if ok else 'FAIL'}: {on_chains} of {total} flops on the chains")
    passed += ok
    failed += not ok
    print(f"FIGURE scan_flops_on_chains {on_chains}")
    if failed:
        print("FAIL: no shift simulated, since a chain is broken")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    header = os.path.join(arguments.work, "scan_defines.svh")
    with open(header, "w") as stream:
        stream.write(f"`define SCAN_TOP {arguments.top}\n`define SCAN_CHAINS {len(chains)}\n")
        if arguments.apb_clock:
            stream.write("`define SCAN_APB_CLOCK\n")
    plusargs = [f"+length{index}={length}" for index, (length, _) in enumerate(chains)]
    plusargs += [f"+invert{index}={int(invert)}" for index, (_, invert) in enumerate(chains)]
    log = os.path.join(arguments.work, "scan_sim.log")
    command = shlex.split(arguments.simulator) + ["scan_tb", log, header, *arguments.models, *arguments.netlist,
                                                   arguments.bench, *plusargs]
    run = subprocess.run(command, capture_output=True, text=True)
    summary = None
    for line in run.stdout.splitlines():
        if line.startswith(("pass:", "FAIL:")):
            print(line)
        summary = re.fullmatch(r"(\d+) passed, (\d+) failed", line) or summary
    if summary:
        passed += int(summary.group(1))
        failed += int(summary.group(2))
    if summary is None or (run.returncode != 0 and int(summary.group(2)) == 0):
        print(f"FAIL: the shift simulation ended with code {run.returncode}, log in {log}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
