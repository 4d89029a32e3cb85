#!/usr/bin/env python3
"""Copy of a splice script whose first net shorts an untouched net"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--wires", required=True, help="script from splice_wires.py")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the patched design")
parser.add_argument("--nets", required=True, help="touched nets, which are left alone")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
with open(arguments.nets) as file:
    touched = {line.strip() for line in file if line.strip()}

# Find an M2 segment of an untouched net
segment = re.compile(r"^\s+(?:\+ ROUTED|NEW) M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)\s*$")
in_nets = False
net = None
found = None
for line in open(arguments.def_file):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        net = line.split()[1]
    elif in_nets and net not in touched:
        match = segment.match(line)
        if match:
            found = (net, match.groups())
            break
if found is None:
    sys.exit("no untouched net with an M2 segment found")

# Give the first spliced net a copy of that segment
net, (x1, y, x2) = found
text = open(arguments.wires).read()
text, count = re.subn(r"^(splice_net \S+ \{\n)", rf"\1  {{ROUTED M2 {{}} {{P {x1} {y}}} {{P {x2} {y}}}}}\n", text,
                      count=1, flags=re.M)
if count != 1:
    sys.exit("no splice_net call found")
with open(arguments.out, "w") as file:
    file.write(text)
print(f"first spliced net laid over net {net} on M2 in {arguments.out}")
