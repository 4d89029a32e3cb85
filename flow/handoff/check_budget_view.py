#!/usr/bin/env python3
"""Budget view slack at the port budgets"""

import argparse
import re
import sys
from pathlib import Path

from budget_liberty import group_of, read_budgets

TOLERANCE_NS = 0.001
KINDS = {"input": ("setup", "hold"), "output": ("output_setup", "output_hold")}


def read_result(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"FAIL {path}:{number} is not 'check, port, slack': {line!r}")
        try:
            slack = float(fields[2])
        except ValueError:
            sys.exit(f"FAIL {path}:{number} has no slack: {line!r}")
        key = (fields[0], fields[1])
        found[key] = min(slack, found.get(key, slack))
    if not found:
        sys.exit(f"FAIL {path} holds no check")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("RESULT", "SDC"),
                        help="read-back result of one corner and the hand-off constraints it was derived from")
    arguments = parser.parse_args()

    modes = {re.search(r"\.(\w+)\.\w+\.sdc$", constraints).group(1) for _, constraints in arguments.run}
    if len(modes) != 1:
        sys.exit(f"FAIL the runs mix the modes {', '.join(sorted(modes))}")
    label = f"doa_top {modes.pop()} budget view"
    failures = 0
    print(f"{label}: every port's slack within {TOLERANCE_NS * 1e3:g} ps of zero")
    print(f"{'corner':6} {'ports':16} {'check':13} {'count':>5} {'worst ps':>9} {'best ps':>9}  result")
    for result, constraints in arguments.run:
        corner = re.search(r"\.(\w+)\.sdc$", constraints).group(1).upper()
        budgets = read_budgets(Path(constraints))
        slacks = read_result(Path(result))

        # Expect both checks at every port that has a budget
        table = {}
        for port, delay in sorted(budgets["delays"].items()):
            for kind in KINDS[delay["kind"]]:
                slack = slacks.pop((kind, port), None)
                if slack is None:
                    print(f"FAIL {kind} {port} {corner}: not timed")
                    failures += 1
                    continue
                if abs(slack) > TOLERANCE_NS:
                    print(f"FAIL {kind} {port} {corner}: slack {slack * 1e3:.3f} ps")
                    failures += 1
                table.setdefault((group_of(port), kind), []).append(slack)

        # Allow the asynchronous inputs only the wrapper's maximum delay
        for (kind, port), slack in sorted(slacks.items()):
            if kind == "max_delay" and port in budgets["unclocked"]:
                print(f"{corner:6} {port:16} {kind:13} {1:5d} {slack * 1e3:9.3f} {slack * 1e3:9.3f}  no arc, not checked")
                continue
            print(f"FAIL {kind} {port} {corner}: a check where no budget applies, slack {slack * 1e3:.3f} ps")
            failures += 1

        for (group, kind), values in sorted(table.items()):
            worst, best = min(values) * 1e3, max(values) * 1e3
            verdict = "ok" if max(abs(worst), abs(best)) <= TOLERANCE_NS * 1e3 else "FAIL"
            print(f"{corner:6} {group:16} {kind:13} {len(values):5d} {worst:9.3f} {best:9.3f}  {verdict}")

    if failures:
        print(f"{label}: FAIL, port checks missing, unexpected or off the budgets: {failures}")
        return 1
    print(f"{label}: PASS, the view gives exactly the port budgets at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
