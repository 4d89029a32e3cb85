#!/usr/bin/env python3
"""Copy of a routed DEF with one untouched net moved"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="touched nets, which are left alone")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
with open(arguments.nets) as file:
    touched = {line.strip() for line in file if line.strip()}

# Move the end of the first straight segment of the first untouched net by one M2 track
segment = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M\d+ \( -?\d+ -?\d+ \) \( )(-?\d+)( \* \).*)$")
in_nets = False
net = None
moved = None
lines = open(arguments.def_file).read().split("\n")
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        net = line.split()[1]
    elif in_nets and net not in touched:
        match = segment.match(line)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}"
            moved = net
            break
if moved is None:
    sys.exit("no untouched net with a straight segment found")
with open(arguments.out, "w") as file:
    file.write("\n".join(lines))
print(f"net {moved} moved by one track in {arguments.out}")
