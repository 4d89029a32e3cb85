#!/usr/bin/env python3
"""Hand-off slack against sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold", "output_setup", "output_hold")
TOLERANCE_NS = 0.001


def read_signoff(path, name):
    report = json.loads(path.read_text())
    if report.get("name") != name:
        sys.exit(f"FAIL {path} is the sign-off of {report.get('name')}, not {name}")
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        sys.exit(f"FAIL {path} has no slack items")
    found = {}
    for item in items:
        match = re.match(r"\s*(-?[0-9.eE+-]+) ns", item.get("text", ""))
        if match:
            found[item["name"]] = (float(match.group(1)), item["text"])
    return found


def read_readback(paths):
    found = {}
    for path in paths:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number} is not 'item, slack, endpoint': {line!r}")
            try:
                found[fields[0]] = (float(fields[1]), fields[2])
            except ValueError:
                sys.exit(f"FAIL {path}:{number} has no slack: {line!r}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", type=Path, help="read-back results, one file a mode and corner")
    parser.add_argument("--level", required=True, help="sign-off name of the level, which the report must carry")
    parser.add_argument("--report", required=True, type=Path, help="the level's sign-off report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--at-least", type=float, help="hold each item to this slack in ns, with sign-off's shown beside it")
    arguments = parser.parse_args()

    signoff = read_signoff(arguments.report, arguments.level)
    readback = read_readback(arguments.results)

    # Compare every item, and fail on one that either side lacks
    failures = 0
    if arguments.at_least is not None:
        print(f"{arguments.level}: each slack at least {arguments.at_least:g} ns, beside {arguments.report}")
    else:
        print(f"{arguments.level}: hand-off views against {arguments.report}")
    print(f"{'item':28} {'sign-off ns':>12} {'hand-off ns':>12} {'diff ps':>8}  result")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for kind in KINDS:
                name = f"{kind}/{mode}/{corner}"
                theirs = signoff.get(name)
                ours = readback.get(name)
                if theirs is None or ours is None:
                    side = "sign-off" if theirs is None else "hand-off read-back"
                    print(f"{name:28} {'':>12} {'':>12} {'':>8}  FAIL, missing from {side}")
                    failures += 1
                    continue
                difference = (ours[0] - theirs[0]) * 1e3
                if arguments.at_least is not None:
                    result = "ok" if ours[0] >= arguments.at_least else "FAIL"
                else:
                    result = "ok" if abs(difference) <= TOLERANCE_NS * 1e3 else "FAIL"
                failures += result != "ok"
                print(f"{name:28} {theirs[0]:12.6f} {ours[0]:12.6f} {difference:8.3f}  {result}")
    rule = (f"at least {arguments.at_least:g} ns" if arguments.at_least is not None
            else f"within {TOLERANCE_NS * 1e3:g} ps of sign-off")
    if failures:
        print(f"{arguments.level}: FAIL, {failures} items missing or not {rule}")
        return 1
    print(f"{arguments.level}: PASS, every item {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
