#!/usr/bin/env python3
"""Wiring of a metal-only ECO against its start, net by net"""

import argparse
import sys

import def_wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--result", required=True, help="DEF of the result")
    parser.add_argument("--nets", required=True, help="nets whose pins changed, one a line")
    parser.add_argument("--routed", help="DEF of the held route, whose touched nets the result must carry as written")
    parser.add_argument("--report", help="file for the list of changed nets")
    arguments = parser.parse_args()
    print(f"comparing the wiring of {arguments.result} with {arguments.start}")
    try:
        with open(arguments.nets) as file:
            touched = {line.strip() for line in file if line.strip()}
        start = def_wiring.read_def(arguments.start)
        result = def_wiring.read_def(arguments.result)
        sections = {}
        for section in ("SPECIALNETS", "NETS"):
            sections[section] = (def_wiring.nets(start, section), def_wiring.nets(result, section))
        routed = def_wiring.nets(def_wiring.read_def(arguments.routed), "NETS") if arguments.routed else None
    except (def_wiring.DefError, OSError, IndexError) as error:
        sys.exit(f"wire_compare: {error}")

    # List every net whose wiring changed, came or went
    changed = []
    for section, (before, after) in sections.items():
        for name in sorted(set(before) | set(after)):
            if name not in after:
                changed.append((name, section, "removed"))
            elif name not in before:
                changed.append((name, section, "added"))
            elif before[name].wiring != after[name].wiring:
                changed.append((name, section, "rewired"))
    outside = [entry for entry in changed if entry[0] not in touched]
    lines = [f"{name}\t{section}\t{how}\t{'touched' if name in touched else 'NOT TOUCHED'}" for name, section, how in changed]
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + ("\n" if lines else ""))
    nets_before = sum(len(before) for before, _ in sections.values())
    print(f"nets compared: {nets_before}, touched: {len(touched)}, changed: {len(changed)}, "
          f"changed outside the touched list: {len(outside)}")
    for line in lines[:50]:
        print("  " + line)

    # Check that the result carries the held route's wires as written
    faults = 0
    if routed is not None:
        result_nets = sections["NETS"][1]
        for name in sorted(touched):
            if name in routed and (name not in result_nets or result_nets[name].wiring != routed[name].wiring):
                print(f"  {name}: wiring differs from the held route's")
                faults += 1
        print(f"touched nets that differ from the held route: {faults}")

    if outside or faults:
        sys.exit(f"wire compare FAILED: {len(outside)} nets outside the touched list changed, "
                 f"{faults} touched nets differ from the held route")
    print("wire compare passed: only touched nets changed")


if __name__ == "__main__":
    main()
