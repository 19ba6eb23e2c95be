#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"FAIL: {text}")
    print("0 passed, 1 failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="tile activations and covered quads in a load's dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the testbench's log of the same run")
    parser.add_argument("--block", default="u_tile", help="last name of the block instances' scopes")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as stream:
            log = stream.read()
    except OSError as error:
        return fail(f"cannot read {arguments.log}: {error}")
    start = re.search(r"^FIGURE load_start_ns (\S+)$", log, re.MULTILINE)
    end = re.search(r"^FIGURE load_end_ns (\S+)$", log, re.MULTILINE)
    primitives = re.search(r"^stream: (\d+) primitives", log, re.MULTILINE)
    if not (start and end and primitives) or "BENCH PASS" not in log:
        return fail(f"{arguments.log}: no passing run with a load window and a primitive count")

    # The flops take the values that stand before the clock's rising edge, so each time step is sampled before
    # its own changes are applied.
    wanted = {"clk", "win_active", "hold", "quad_early"}
    signals = {}
    scale = None
    scopes = []
    values = {}
    activations = 0
    covered = 0
    edges = 0
    time = 0
    changes = []
    try:
        stream = open(arguments.vcd)
    except OSError as error:
        return fail(f"cannot read {arguments.vcd}: {error}")
    with stream:
        for line in stream:
            if line.startswith("$timescale"):
                text = line if "$end" in line else line + stream.readline()
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if scopes and scopes[-1].endswith(arguments.block) and fields[4] in wanted:
                    signals.setdefault(scopes[-1], {})[fields[4]] = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        if scale is None or not signals or any(set(found) != wanted for found in signals.values()):
            return fail(f"{arguments.vcd}: no timescale, or a {arguments.block} scope without {', '.join(sorted(wanted))}")
        codes = {code for found in signals.values() for code in found.values()}
        clock = next(iter(signals.values()))["clk"]
        first = float(start.group(1)) / scale
        last = float(end.group(1)) / scale

        def step():
            nonlocal activations, covered, edges
            rising = any(code == clock and value == "1" for code, value in changes) and values.get(clock) == "0"
            if rising and first <= time <= last:
                edges += 1
                for found in signals.values():
                    if values.get(found["hold"]) == "0":
                        activations += values.get(found["win_active"]) == "1"
                        covered += values.get(found["quad_early"]) == "1"
            for code, value in changes:
                values[code] = value

        for line in stream:
            if line.startswith("#"):
                step()
                changes = []
                time = int(line[1:])
            elif line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    changes.append((code, line[0]))
        step()

    count = int(primitives.group(1))
    print(f"note: {edges} clock edges in the window, {len(signals)} blocks, {count} primitives")
    print(f"FIGURE activations {activations}")
    print(f"FIGURE covered_activations {covered}")
    print(f"FIGURE activations_per_primitive {activations / count:.3f}")
    print(f"FIGURE covered_per_primitive {covered / count:.3f}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
