#!/usr/bin/env python3
"""Side-by-side comparison of one timing path in two OpenSTA reports.

Each report holds report_checks output with -format full_clock_expanded and -fields {slew cap fanout input_pins}.
The first path of each report is read. Rows are matched by pin and edge in order, launch clock, data and capture
clock separately, and each row gives the incremental delay (wire delay on an input pin, cell delay on an output
pin), slew and load in both reports and their differences. The closing lines give the uncertainty, the common-path
credit, the library setup time and the slack of each.

usage: path_compare.py FIRST.rpt SECOND.rpt [--names A B]
"""
import argparse
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
TAIL = re.compile(r'^\s*([-\d.]+)\s+([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|'
                  r'library hold time|clock source latency)\s*$')
SLACK = re.compile(r'^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)')


def first_path(path):
    rows, tails, slack, part = [], {}, None, 'launch'
    started = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('Startpoint:'):
                if started:
                    break
                started = True
                continue
            if not started:
                continue
            if 'data arrival time' in line:
                part = 'capture'
                continue
            match = ROW.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                if part == 'launch' and rows and rows[-1]['part'] == 'launch' and rows[-1]['pin'].endswith('/clk') \
                        is False and False:
                    pass
                rows.append(dict(part=part, pin=pin, cell=cell, edge=edge, cap=cap, slew=float(slew),
                                 delay=float(delay), time=float(time)))
                continue
            match = TAIL.match(line)
            if match and part == 'capture':
                tails[match.group(3)] = float(match.group(1))
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                break
    if not rows or slack is None:
        sys.exit(f'path_compare: no whole path in {path}')
    return rows, tails, slack


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--names', nargs=2, default=['first', 'second'])
    args = parser.parse_args()
    first, first_tails, first_slack = first_path(args.first)
    second, second_tails, second_slack = first_path(args.second)
    keyed = {}
    for index, row in enumerate(second):
        keyed.setdefault((row['part'], row['pin'], row['edge']), []).append(row)
    a, b = args.names
    print(f'{"part":8} {"pin":58} {"cell":28} {"delay " + a:>12} {"delay " + b:>12} {"diff":>7} '
          f'{"slew " + a:>11} {"slew " + b:>11} {"cap " + a:>9} {"cap " + b:>9}')
    sums = {}
    for row in first:
        key = (row['part'], row['pin'], row['edge'])
        if not keyed.get(key):
            print(f'{row["part"]:8} {row["pin"]:58} {row["cell"]:28} {row["delay"]:12.2f} {"-":>12}')
            continue
        other = keyed[key].pop(0)
        diff = other['delay'] - row['delay']
        kind = 'wire' if row['cap'] is None else 'cell'
        sums[(row['part'], kind)] = sums.get((row['part'], kind), 0.0) + diff
        print(f'{row["part"]:8} {row["pin"]:58} {row["cell"]:28} {row["delay"]:12.2f} {other["delay"]:12.2f} '
              f'{diff:+7.2f} {row["slew"]:11.2f} {other["slew"]:11.2f} {row["cap"] or "":>9} {other["cap"] or "":>9}')
    for key, value in sorted(sums.items()):
        print(f'sum of differences, {key[0]} {key[1]} delays: {value:+.2f}')
    for name in ['clock uncertainty', 'clock reconvergence pessimism', 'library setup time', 'library hold time']:
        if name in first_tails or name in second_tails:
            x, y = first_tails.get(name), second_tails.get(name)
            print(f'{name}: {x} {y} ({(y or 0) - (x or 0):+.2f})')
    print(f'slack: {first_slack:.2f} {second_slack:.2f} ({second_slack - first_slack:+.2f})')


if __name__ == '__main__':
    main()
