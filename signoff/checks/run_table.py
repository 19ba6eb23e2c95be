#!/usr/bin/env python3
"""The run table reads as CSV: the expected header, then rows of exactly as many fields."""
import argparse
import csv
import pathlib
import sys

COLUMNS = ["run", "date", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "cells", "area_um2",
           "note"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, type=pathlib.Path, help="run table in CSV")
    args = parser.parse_args()

    try:
        with args.table.open(newline="", encoding="utf-8") as file:
            reader = csv.reader(file, strict=True)
            rows = [(reader.line_num, row) for row in reader]
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"FAIL: {args.table}: {error}")
        print("0 passed, 1 failed")
        return 1

    if not rows:
        print(f"FAIL: {args.table} is empty")
        print("0 passed, 1 failed")
        return 1
    line, header = rows[0]
    if header != COLUMNS:
        print(f"FAIL: {args.table}:{line}: header is {','.join(header)!r}, expected {','.join(COLUMNS)!r}")
        print("0 passed, 1 failed")
        return 1
    if len(rows) == 1:
        print(f"FAIL: {args.table} holds no runs")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    for line, row in rows[1:]:
        if len(row) != len(COLUMNS):
            print(f"FAIL: {args.table}:{line}: {len(row)} fields, expected {len(COLUMNS)}")
            failed += 1
    passed = len(rows) - 1 - failed
    print(f"FIGURE run_table_bad_rows {failed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
