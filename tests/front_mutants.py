#!/usr/bin/env python3

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build/front_mutants")

# each mutant is one change of the front end's new logic: file, text as written, text of the mutant, what it does
MUTANTS = [
    ("rtl/top/rast_skid.sv", "assign next_free = ~next_occupied;", "assign next_free = 3'b111;",
     "write select ignores the occupancy"),
    ("rtl/top/rast_skid.sv", "(occupied & ~freed_slot & ~dropped) | written", "(occupied & ~dropped) | written",
     "the walker's take frees no slot"),
    ("rtl/top/rast_skid.sv", "(occupied & ~freed_slot & ~dropped) | written", "(occupied & ~freed_slot) | written",
     "a dropped degenerate primitive frees no slot"),
    ("rtl/top/rast_skid.sv", "(occupied & ~freed_slot & ~dropped) | written", "(occupied & ~freed_slot & ~dropped)",
     "a take occupies no slot"),
    ("rtl/top/rast_skid.sv", ".enable      (tri_valid & write_select[slot]),", ".enable      (tri_valid),",
     "every slot is written at a valid"),
    ("rtl/top/rast_skid.sv", "link_slot <= write_select;", "link_slot <= 3'b001;",
     "the link position always names slot 0"),
    ("rtl/top/rast_skid.sv", "entry_slot[entry] <= link_slot;", "entry_slot[entry] <= write_select;",
     "a skid entry takes the write select in place of the link position's slot"),
    ("rtl/top/rast_skid.sv", "assign head_slot = skid_empty ? link_slot : entry_slot[read_pointer];",
     "assign head_slot = skid_empty ? link_slot : entry_slot[!read_pointer];",
     "the head reads the skid's younger entry"),
    ("rtl/top/rast_skid.sv", "assign head_degenerate = |(head_slot & slot_degenerate);",
     "assign head_degenerate = |slot_degenerate;", "the head is degenerate when any slot is"),
    ("rtl/top/rast_skid.sv", "write_select <= next_ready ? next_write_select : 3'b000;",
     "write_select <= next_write_select;", "write select held while tri_ready is 0"),
    ("rtl/top/rast_skid.sv", "next_free[1] & next_occupied[0], next_free[0]}",
     "next_free[1], next_free[0]}", "write select two-hot when slots 0 and 1 are free"),
    ("rtl/top/rast_skid.sv", "assign dropped = (head_pop & head_degenerate) ? head_slot : 3'b000;",
     "assign dropped = head_pop ? head_slot : 3'b000;", "a head loaded into C frees its slot"),
    ("rtl/top/rast_cull.sv", "        primitive_slot <= head_slot;", "        primitive_slot <= primitive_slot;",
     "C keeps its slot number at a load"),
    ("rtl/top/rast_cull.sv", "assign freed_slot = walker_take ? primitive_slot : 3'b000;",
     "assign freed_slot = primitive_slot;", "C's slot freed in every cycle"),
    ("rtl/top/rast_cull.sv", "(slot_data[slot] & {672{primitive_slot[slot]}})",
     "(slot_data[slot] & {672{head_slot[slot]}})", "the walker reads the head's slot"),
    ("rtl/top/rast_walker.sv", ".enable      ((walker_take & !single_row) | new_row),",
     ".enable      ((walker_take & single_row) | new_row),", "row start loaded only for one-row boxes"),
    ("rtl/top/rast_walker.sv", "assign single_row = (start_ymin[14:3] == start_ymax[14:3]);",
     "assign single_row = 1'b1;", "row start never loaded at a take"),
    ("rtl/top/rast_walker.sv", "      next_edge = step_lower_edge;", "      next_edge = lower_edge;",
     "a new row repeats the row before for the edges"),
    ("rtl/top/rast_walker.sv", "      next_depth = step_lower_depth;", "      next_depth = lower_depth;",
     "a new row repeats the row before for depth"),
    ("rtl/top/rast_walker.sv", "      next_lower_bary = start_bary;", "      next_lower_bary = step_lower_bary;",
     "the take steps the barycentric row start of the previous primitive"),
]


def design_files():
    return json.load(open(os.path.join(ROOT, "designs/rast_top.json")))["files"]


def prepare(folder, number):
    shutil.rmtree(folder, ignore_errors=True)
    for name in design_files():
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(folder, name))
    path, original, mutant, _ = MUTANTS[number]
    target = os.path.join(folder, path)
    text = open(target).read()
    if text.count(original) != 1:
        raise SystemExit("mutant %d: '%s' is not found once in %s" % (number, original, path))
    open(target, "w").write(text.replace(original, mutant))
    return [os.path.join(folder, name) for name in design_files()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("numbers", nargs="*", type=int)
    arguments = parser.parse_args()
    numbers = arguments.numbers or range(len(MUTANTS))

    caught = 0
    survived = 0
    for number in numbers:
        folder = os.path.join(WORK, "mutant_%d" % number)
        files = prepare(os.path.join(folder, "rtl"), number)
        command = ["make", "-s", "check-front-rast_top", "SOURCES_rast_top=" + " ".join(files),
                   "CHECKS=" + os.path.join(folder, "checks")]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        description = MUTANTS[number][3]
        if result.returncode != 0 and failures:
            caught += 1
            print("caught: mutant %d (%s), %d of 10 runs failed" % (number, description, len(failures)))
        elif result.returncode != 0:
            survived += 1
            print("FAIL: mutant %d (%s): the check ended with code %d and no failed run" %
                  (number, description, result.returncode))
        else:
            survived += 1
            print("FAIL: mutant %d (%s) survived" % (number, description))
    print("%d caught, %d survived" % (caught, survived))
    return 1 if survived or not caught else 0


if __name__ == "__main__":
    sys.exit(main())
