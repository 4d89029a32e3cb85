#!/usr/bin/env python3
# ECO cells by unit

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty, register_name  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="routed netlist of the ECO revision")
parser.add_argument("cells", help="names of the ECO's cells, one a line")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--cache", default=None)
args = parser.parse_args()

library = read_liberty(args.liberty, args.cache)
netlist = Netlist(args.netlist, library)
names = [line.strip().replace("\\", "") for line in open(args.cells) if line.strip()]
missing = [name for name in names if name not in netlist.cells]
if missing:
    raise SystemExit("units: %d ECO cells are not in %s, for example %s" % (len(missing), args.netlist, missing[:3]))


def unit_of(register):
    return register_name(register).split(".")[0].split("[")[0]


def served_unit(cell):
    # Follow the outputs to the first register, gate, macro or port
    frontier = [cell]
    seen = {cell}
    for _ in range(40):
        following = []
        for current in frontier:
            for pin in netlist.output_pins(current):
                net = netlist.cells[current]["pins"].get(pin)
                for load, load_pin in netlist.loads.get(net, []):
                    if load == "<port>":
                        return "ports"
                    if load == "<assign>" or load in seen:
                        continue
                    kind = netlist.kind(load)
                    if kind == "sequential" and "GCLK" not in netlist.cells[load]["pins"]:
                        return unit_of(load)
                    if kind == "macro":
                        return unit_of(load)
                    seen.add(load)
                    following.append(load)
        frontier = following
    raise SystemExit("units: %s reaches no register" % cell)


counts = {}
for name in names:
    flop = netlist.kind(name) == "sequential"
    unit = unit_of(name) if flop else served_unit(name)
    cells, flops = counts.get(unit, (0, 0))
    counts[unit] = (cells + 1, flops + flop)
print("unit,cells,flops")
for unit in sorted(counts):
    print("%s,%d,%d" % (unit, counts[unit][0], counts[unit][1]))
print("total,%d,%d" % (sum(c for c, _ in counts.values()), sum(f for _, f in counts.values())))
