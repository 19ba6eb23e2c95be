import argparse
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True, type=pathlib.Path)
parser.add_argument("--layout", required=True)
parser.add_argument("--tolerance-ps", required=True, type=float)
parser.add_argument("logs", nargs="+", type=pathlib.Path)
args = parser.parse_args()

passed = failed = 0


def judge(good, text):
    global passed, failed
    print(("pass: " if good else "FAIL: ") + text)
    if good:
        passed += 1
    else:
        failed += 1


# the sign-off's figures, only where it judged this very layout
if not args.report.is_file():
    judge(False, "%s: no sign-off report to compare with" % args.report)
    sys.exit(1)
report = json.loads(args.report.read_text())
digest = hashlib.sha256(pathlib.Path(args.layout).read_bytes()).hexdigest()
judged = report.get("inputs", {}).get(args.layout)
judge(judged == digest, "%s: the sign-off report %s judged %s" % (
    args.level, args.report, "this layout" if judged == digest else "another layout than %s" % args.layout))

figures = {}
for log in sorted(args.logs):
    found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log.read_text(), re.MULTILINE))
    if not found:
        judge(False, "%s: no slack figures" % log)
    figures.update((name, float(value)) for name, value in found.items())


def compare(label, value, expected, judged):
    difference = 1000 * (value - expected)
    text = "%s %s: %.1f ps read back, %.1f ps in the sign-off, %+.2f ps" % (
        args.level, label, 1000 * value, 1000 * expected, difference)
    if judged:
        judge(abs(difference) <= args.tolerance_ps, text + ", at most %g" % args.tolerance_ps)
    else:
        print("note: " + text)


# Every figure of each mode and corner read back is judged against the sign-off's.
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            name = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if name not in figures or name not in report["figures"]:
                judge(False, "%s %s: no figure read back or none in the sign-off" % (args.level, name[:-3]))
                continue
            compare(name[:-3], figures[name], report["figures"][name], True)
for name in sorted(set(figures) & set(report["figures"])):
    if not re.match(r"(setup|hold)_slack_(func|shift)_(SS|FF)_ns$", name):
        compare(name[:-3], figures[name], report["figures"][name], False)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
