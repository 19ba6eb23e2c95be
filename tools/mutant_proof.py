#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tools/mutant_proofs.json")
PATCHES = os.path.join(ROOT, "tests/cases/mutants")
WORK = os.path.join(ROOT, "build/mutant_proofs")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7"))
LIBS = [os.path.join(PLATFORM, "lib/NLDM", "asap7sc7p5t_" + name) for name in (
    "AO_RVT_SS_nldm_211120.lib.gz", "INVBUF_RVT_SS_nldm_220122.lib.gz", "OA_RVT_SS_nldm_211120.lib.gz",
    "SEQ_RVT_SS_nldm_220123.lib", "SIMPLE_RVT_SS_nldm_211120.lib.gz")]
THREADS = os.environ.get("MUTANT_PROOF_THREADS", "4")


def sources(case):
    if "files" in case:
        return case["files"]
    files = json.load(open(os.path.join(ROOT, "designs/rast_top.json")))["files"]
    if case["top"] == "rast_proof_top":
        files = files + ["tb/rast_proof_tile.sv", "tb/rast_proof_top.sv"]
    return files


# copy of the sources, the mutant's patch applied, and every tile but the kept one boxed
def prepare(folder, files, patch, kept, reset_rule):
    shutil.rmtree(folder, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(folder, name))
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-i", os.path.join(PATCHES, patch)], cwd=folder, check=True)
    top = os.path.join(folder, "rtl/top/rast_top.sv")
    if os.path.exists(top) and os.path.exists(os.path.join(folder, "tb/rast_proof_tile.sv")):
        text = open(top).read()
        condition = "row == %d && column == %d" % tuple(kept) if kept else "1'b0"
        slot = "rast_tile_slot #(\n        .KEPT (%s)\n      ) u_tile (" % condition
        text, count = re.subn(r"rast_tile u_tile \(", slot, text)
        assert count == 1
        open(top, "w").write(text)
    harness = os.path.join(folder, "tb/rast_proof_top.sv")
    if not reset_rule and os.path.exists(harness):
        text = open(harness).read()
        text = re.sub(r"CoreMinimum = \d+", "CoreMinimum = 1", text)
        text = re.sub(r"ApbMinimum = \d+", "ApbMinimum = 1", text)
        open(harness, "w").write(text)
    return [os.path.join(folder, name) for name in files]


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def prove(case, kept, reset_rule):
    level = case["level"]
    top = case["top"]
    name = key_of(case)
    if kept is not None:
        name += "_tile%d%d" % tuple(kept)
    if not reset_rule:
        name += "_one_cycle_reset"
    folder = os.path.realpath(os.path.join(WORK, name))
    inputs = os.path.join(folder, "inputs")
    os.makedirs(inputs, exist_ok=True)
    files = sources(case)
    lib_args = [word for lib in LIBS for word in ("--lib", lib)]
    box_args = ["--blackbox", "rast_tile_box"] if top == "rast_proof_top" else []

    golden = prepare(os.path.join(folder, "golden"), files, None, kept, reset_rule)
    candidate = prepare(os.path.join(folder, "candidate"), files, case["patch"], kept, reset_rule)

    # the frozen RTL as the reference, the mutant through synthesis, whose self-check proves each step
    if run(["gatesyn", "ref", "--top", top, "--threads", THREADS] + lib_args + box_args
           + ["-o", os.path.join(inputs, "golden.v")] + golden, os.path.join(folder, "golden.log"), folder):
        return name, "golden not written", 5
    os.environ["MUTANT_PROOF_LIBS"] = " ".join(LIBS)
    if run(["gatesyn", os.path.join(ROOT, "tools/mutant_synth.tcl"), top, inputs, THREADS] + candidate,
           os.path.join(folder, "candidate.log"), folder):
        return name, "candidate not synthesized", 5

    constants = ", ".join("%s: %d" % item for item in case["constants"].items())
    reset = ", ".join("%s: 0" % port for port in case.get("reset", []))
    job = [
        "input_paths:",
        "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
        "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']",
        "verilog_design1_top: " + top,
        "verilog_design2_top: " + top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in LIBS),
        "coarse_cells: true",
        "mode: " + case["mode"],
        "clock: [%s]" % ", ".join(case["clocks"]),
        "constants: {%s}" % constants,
        "hints: ['inputs/stages']",
        "threads: " + THREADS,
        "budget_wall_s: %d" % case.get("budget_s", 1200),
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    job += ["reset: {%s}" % reset, "reset_cycles: %d" % case["reset_cycles"],
            "unset_registers: " + case.get("unset_registers", "fixed")]
    if len(case["clocks"]) > 1:
        job.append("control_rule: off")
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")

    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "run.log"), folder)
    verdict = ""
    for line in open(os.path.join(folder, "run.log")):
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    return name, verdict or "no verdict", code


def key_of(case):
    key = "%s_%d" % (case["level"], case["number"])
    if "variant" in case:
        key += "_" + case["variant"]
    return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--kept", nargs="*", default=[],
                        help="tiles to keep, as RC (for example 01), of a case that lists several")
    parser.add_argument("--reset-rule-off", action="store_true",
                        help="let a reset last one cycle, which must make the reset-length cases fail")
    args = parser.parse_args()

    failed = 0
    for case in json.load(open(CASES)):
        if args.only and key_of(case) not in args.only:
            continue
        for kept in case.get("kept", [None]):
            if args.kept and kept is not None and "%d%d" % tuple(kept) not in args.kept:
                continue
            name, verdict, code = prove(case, kept, not args.reset_rule_off)
            print("%-28s exit %d  %s" % (name, code, verdict), flush=True)

            # a mutant that the testbench catches stands as a control that the proof can fail
            failed += code != (1 if case.get("expect") == "different" else 0)
    print("%d proofs failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
