#!/usr/bin/env python3
# Slack of the ECO revision against the frozen design of the same run

import argparse
import json
import re
import sys

ALLOWED_PS = 5.0
LINE = re.compile(r"^(\w+)\s+(ss|ff)\s+setup WNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps\s*$")


def level_slacks(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    missing = [key for key in ("setup_slack_ns", "hold_slack_ns") if key not in figures]
    if missing:
        raise SystemExit("eco_goals: FAIL, %s has no %s" % (path, ", ".join(missing)))
    return {"setup": figures["setup_slack_ns"] * 1000.0, "hold": figures["hold_slack_ns"] * 1000.0}


def flat_slacks(ss_path, ff_path):
    # Worst setup over the modes at SS, worst hold over the modes at FF
    worst = {}
    for path, corner, kind in ((ss_path, "ss", "setup"), (ff_path, "ff", "hold")):
        values = []
        with open(path) as handle:
            for line in handle:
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
parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "FROZEN", "ECO"), default=[],
                    help="a level's name and the report.json of its frozen and ECO sign-off runs")
parser.add_argument("--flat", nargs=2, metavar=("FROZEN_DIR", "ECO_DIR"),
                    help="top folders that hold flat_timing.ss.rpt and flat_timing.ff.rpt")
args = parser.parse_args()
if not args.level or not args.flat:
    raise SystemExit("eco_goals: FAIL, give every level and the flat timing folders")

pairs = []
for name, frozen, eco in args.level:
    pairs.append((name, level_slacks(frozen), level_slacks(eco)))
frozen_dir, eco_dir = args.flat
pairs.append(("flat", flat_slacks(frozen_dir + "/flat_timing.ss.rpt", frozen_dir + "/flat_timing.ff.rpt"),
              flat_slacks(eco_dir + "/flat_timing.ss.rpt", eco_dir + "/flat_timing.ff.rpt")))

failed = 0
for name, frozen, eco in pairs:
    for kind in ("setup", "hold"):
        change = eco[kind] - frozen[kind]
        verdict = "pass" if change >= -ALLOWED_PS else "FAIL"
        failed += verdict == "FAIL"
        print("eco_goals: %s %-6s %-5s frozen %+7.1f ps, ECO %+7.1f ps, change %+6.1f ps" % (verdict, name, kind, frozen[kind], eco[kind], change))
if failed:
    print("eco_goals: FAIL, %d slacks fell by more than %.0f ps" % (failed, ALLOWED_PS))
    sys.exit(1)
print("eco_goals: PASS, every slack within %.0f ps of the frozen design" % ALLOWED_PS)
