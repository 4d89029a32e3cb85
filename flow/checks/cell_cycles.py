#!/usr/bin/env python3
# Eight-target cell time of a workload run

import argparse
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE cell_cycles (\d+)\s*$", re.M)


def fail(message):
    print(f"cell_cycles: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the bench's workload run")
    parser.add_argument("--limits", required=True, help="the top's limits file, whose goal bench_cell_cycles holds the limit")
    parser.add_argument("--revision", required=True)
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "bench_cell_cycles"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail(f"{arguments.limits} has no single bench_cell_cycles goal with a max")
    limit = int(goals[0]["max"])

    try:
        with open(arguments.log) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{arguments.log} cannot be read ({error.strerror})")
    figures = [int(value) for value in FIGURE.findall(text)]
    if len(figures) != 1:
        fail(f"{arguments.log} holds {len(figures)} FIGURE cell_cycles lines, not 1")
    if "BENCH PASS" not in text.splitlines():
        fail(f"{arguments.log} has no BENCH PASS line, so its figure does not count")
    verdict = "pass" if figures[0] <= limit else "FAIL"
    print(f"cell_cycles: {verdict} {arguments.revision} {figures[0]:,} cycles against at most {limit:,} ({arguments.log})")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
