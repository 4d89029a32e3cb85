#!/usr/bin/env python3
"""Chip-side wrapper of the top at its port budgets"""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (.*?)(-min|-max) (.*?)"
                   r"-reference_pin \[get_pins \{[^}]*\}\] (\[get_ports \{[^}]*\}\])$")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_ports(path):
    ports = []
    inside = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("module doa_top "):
                inside = True
            elif inside and (match := re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*);", line)):
                ports.append(match.groups())
            elif inside and ports and not line.strip().startswith(("input", "output", "inout")):
                break
    if not ports:
        fail(f"{path}: no port declarations found in doa_top")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path, help="hand-off netlist of the top")
    parser.add_argument("--sdc", required=True, type=Path, help="hand-off constraints of one mode and corner")
    parser.add_argument("--out", required=True, type=Path, help="stem of the wrapper's .v and .sdc")
    arguments = parser.parse_args()

    # Write the wrapper
    ports = read_ports(arguments.netlist)
    names = [name for _, _, name in ports]
    lines = [f"module doa_top_chip ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append("  doa_top u_top (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(f"{arguments.out}.v").write_text("\n".join(lines) + "\n")

    # Find the reference register's clock arrival
    text = arguments.sdc.read_text()
    found = re.search(r"^# reference_arrival (\S+) late (-?[0-9.]+) early (-?[0-9.]+)$", text, re.M)
    if not found:
        fail(f"{arguments.sdc} gives no reference_arrival line")
    late, early = float(found.group(2)), float(found.group(3))
    middle = (late + early) / 2

    # Count each port delay from the block's clock pin
    # A budget counts from the reference register's clock arrival midway
    # between early and late, as the block's constraints define it. The
    # clock stays propagated, so that the view's own clock tree delay is
    # taken at its clock pin.
    output = [f"# Port budgets of doa_top seen from its clock pin, from {arguments.sdc.name}",
              f"# Reference register {found.group(1)}: late {late} ps, early {early} ps, taken at {middle:.3f} ps"]
    moved = 0
    for line in text.splitlines():
        if line.startswith("current_design"):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                fail(f"{arguments.sdc}: cannot read '{line}'")
            kind, value, before, side, between, port = match.groups()
            shift = middle if kind == "input" else -middle
            line = f"set_{kind}_delay {float(value) + shift:.6f} {before}{side} {between}{port}".replace("  ", " ")
            moved += 1
        output.append(line)
    if not moved:
        fail(f"{arguments.sdc} has no port delay")
    Path(f"{arguments.out}.sdc").write_text("\n".join(output) + "\n")
    print(f"wrapper of {len(names)} ports and {moved} port delays written to {arguments.out}.v and .sdc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
