#!/usr/bin/env python3
"""Damaged copies of hand-off views"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--setup-uncertainty", type=float, help="SDC: new setup uncertainty in ps")
    group.add_argument("--move-pin", help="LEF: move this pin's first shape 0.048 um along x")
    group.add_argument("--widen", type=float, help="LEF: add this many um to the macro's width")
    group.add_argument("--widen-die", type=int, help="DEF: add this many database units to the die's width")
    group.add_argument("--drop-filler", action="store_true", help="netlist: leave out the first filler instance")
    group.add_argument("--late-setup", nargs=2, metavar=("PIN", "PS"), help="Liberty: add PS to the pin's setup tables")
    group.add_argument("--shift-bump", nargs=2, metavar=("NET", "UM"), help="LEF: move the net's first bump shape along x")
    group.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"), help="any text: replace every OLD by NEW")
    arguments = parser.parse_args()
    text = arguments.source.read_text()

    if arguments.setup_uncertainty is not None:
        text, count = re.subn(r"(set_clock_uncertainty -setup )\S+", rf"\g<1>{arguments.setup_uncertainty:f}", text)
    elif arguments.move_pin:
        pattern = rf"(PIN {re.escape(arguments.move_pin)}\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + 0.048:.3f}{m.group(3)}"
                              f"{float(m.group(4)) + 0.048:.3f}", text, count=1, flags=re.S)
    elif arguments.widen is not None:
        text, count = re.subn(r"(SIZE\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) + arguments.widen:.3f}",
                              text, count=1)
    elif arguments.widen_die is not None:
        text, count = re.subn(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + arguments.widen_die}",
                              text, count=1, flags=re.M)
    elif arguments.drop_filler:
        text, count = re.subn(r"^ FILLER\S* \S+ \([^;]*;\n", "", text, count=1, flags=re.M)
    elif arguments.shift_bump:
        net, shift = arguments.shift_bump[0], float(arguments.shift_bump[1])
        pattern = rf"(PIN {re.escape(net)}\n.*?CLASS BUMP ;.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + shift:.3f}{m.group(3)}"
                              f"{float(m.group(4)) + shift:.3f}", text, count=1, flags=re.S)
    elif arguments.replace:
        count = text.count(arguments.replace[0])
        text = text.replace(*arguments.replace)
    else:
        pin, shift = arguments.late_setup[0], float(arguments.late_setup[1])
        start = text.find(f'pin("{pin}")')
        table = re.compile(r"(timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\()(.*?)(\);)", re.S)
        match = table.search(text, start) if start >= 0 else None
        count = 0
        if match:
            values = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) + shift:g}", match.group(2))
            text = text[:match.start(2)] + values + text[match.end(2):]
            count = 1
    if count == 0:
        sys.exit(f"FAIL {arguments.source}: nothing found to damage")
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text)
    print(f"damaged copy written to {arguments.copy}, {count} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
