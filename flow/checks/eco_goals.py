#!/usr/bin/env python3
# Slack of an ECO revision against its baseline of the same run

import argparse
import json
import re
import sys

LINE = re.compile(r"^(\w+)\s+(ss|ff)\s+setup WNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps\s*$")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit("eco_goals: FAIL, %s cannot be read (%s)" % (path, error.strerror))


def level_slacks(path):
    figures = json.loads(read_text(path)).get("figures", {})
    missing = [key for key in ("setup_slack_ns", "hold_slack_ns") if key not in figures]
    if missing:
        raise SystemExit("eco_goals: FAIL, %s has no %s" % (path, ", ".join(missing)))
    return {"setup": figures["setup_slack_ns"] * 1000.0, "hold": figures["hold_slack_ns"] * 1000.0}


def flat_slacks(ss_path, ff_path):
    # Worst setup over the modes at SS, worst hold over the modes at FF
    worst = {}
    for path, corner, kind in ((ss_path, "ss", "setup"), (ff_path, "ff", "hold")):
        values = []
        for line in read_text(path).splitlines():
            if not line.strip():
                continue
            match = LINE.match(line)
            if not match:
                raise SystemExit("eco_goals: FAIL, unparsed line in %s: %s" % (path, line.rstrip()))
            if match.group(2) != corner:
                raise SystemExit("eco_goals: FAIL, %s holds corner %s" % (path, match.group(2)))
            values.append(float(match.group(3) if kind == "setup" else match.group(4)))
        if len(values) != 3:
            raise SystemExit("eco_goals: FAIL, %s holds %d modes, not 3" % (path, len(values)))
        worst[kind] = min(values)
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "BASELINE", "ECO"), default=[],
                    help="a level's name and the report.json of its baseline and ECO sign-off runs")
parser.add_argument("--flat", nargs=2, metavar=("BASELINE_DIR", "ECO_DIR"),
                    help="top folders that hold flat_timing.ss.rpt and flat_timing.ff.rpt")
parser.add_argument("--limit", type=float, default=5.0, help="largest loss of slack allowed, in ps")
parser.add_argument("--baseline", default="frozen", help="name of the revision that the baseline reports are of")
parser.add_argument("--revision", default="ECO", help="name of the revision under test")
args = parser.parse_args()
if args.limit < 0:
    raise SystemExit("eco_goals: FAIL, the limit must not be negative")
if not args.level or not args.flat:
    raise SystemExit("eco_goals: FAIL, give every level and the flat timing folders")

pairs = []
for name, baseline, eco in args.level:
    pairs.append((name, level_slacks(baseline), level_slacks(eco)))
baseline_dir, eco_dir = args.flat
pairs.append(("flat", flat_slacks(baseline_dir + "/flat_timing.ss.rpt", baseline_dir + "/flat_timing.ff.rpt"),
              flat_slacks(eco_dir + "/flat_timing.ss.rpt", eco_dir + "/flat_timing.ff.rpt")))

failed = 0
for name, baseline, eco in pairs:
    for kind in ("setup", "hold"):
        change = round(eco[kind] - baseline[kind], 3)
        verdict = "pass" if change >= -args.limit else "FAIL"
        failed += verdict == "FAIL"
        print("eco_goals: %s %-6s %-5s %s %+7.1f ps, %s %+7.1f ps, change %+6.1f ps"
              % (verdict, name, kind, args.baseline, baseline[kind], args.revision, eco[kind], change))
if failed:
    print("eco_goals: FAIL, %d slacks of %s fell by more than %g ps against %s" % (failed, args.revision, args.limit, args.baseline))
    sys.exit(1)
print("eco_goals: PASS, every slack of %s within %g ps of %s" % (args.revision, args.limit, args.baseline))
