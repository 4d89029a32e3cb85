#!/usr/bin/env python3
"""Kit sequential views with unconditional clock gates"""

import argparse
import re
import sys
from pathlib import Path

PASS_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+", type=Path, help="the kit's sequential Liberty files")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Drop the pass condition of each clock gate's CLK to GCLK arcs
    # OpenSTA takes a conditional arc only where its condition can hold, so
    # a gate whose enable is held by case analysis passes no falling clock
    # edge, and the registers behind it go untimed. Sign-off times them.
    for library in arguments.libraries:
        cell = pin = None
        groups = []
        removed = 0
        lines = []
        for line in library.read_text().splitlines():
            words = line.strip()
            if match := re.match(r"cell \((\S+)\) \{", words):
                cell = match.group(1)
            elif match := re.match(r"pin \((\S+)\) \{", words):
                pin = match.group(1)
            elif match := re.match(r"(\w+) \([^)]*\) \{", words):
                groups.append(match.group(1))
            if (cell or "").startswith("ICG") and pin == "GCLK" and groups[-1:] == ["timing"] and words == PASS_CONDITION:
                removed += 1
                continue
            if words == "}":
                if groups:
                    groups.pop()
                elif pin:
                    pin = None
                else:
                    cell = None
            lines.append(line)
        if removed == 0:
            sys.exit(f"FAIL {library}: no clock gate arc with a condition found")
        copy = arguments.out / library.name
        copy.write_text("\n".join(lines) + "\n")
        print(f"{copy}: {removed} clock gate arcs made unconditional")
    return 0


if __name__ == "__main__":
    sys.exit(main())
