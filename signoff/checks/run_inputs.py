#!/usr/bin/env python3
"""Whether a recorded sign-off run still stands: every input that its report lists is byte-equal to the file now.

usage: run_inputs.py build/signoff/LEVEL/report.json
Exits 1 if any input differs or is missing, or if the report lists none.
"""
import hashlib
import json
import pathlib
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    report = pathlib.Path(sys.argv[1])
    try:
        run = json.loads(report.read_text())
        inputs = run["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {report} can't be read as a run's report ({error})")
        return 1
    if not inputs:
        print(f"FAIL: {report} lists no inputs")
        return 1
    failed = 0
    for name, digest in sorted(inputs.items()):
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"FAIL: {name} is missing")
            failed += 1
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            print(f"FAIL: {name} differs from the run's input")
            failed += 1
    verdict = run.get("verdict")
    if failed:
        print(f"FAIL: {failed} of {len(inputs)} inputs of the {run.get('name')} run ({verdict}) differ or are missing")
        return 1
    print(f"pass: all {len(inputs)} inputs of the {run.get('name')} run ({verdict}) are byte-equal to the files now")
    return 0


if __name__ == "__main__":
    sys.exit(main())
