#!/usr/bin/env python3
"""Supply pins of the top abstract at its bump sites"""

import argparse
import csv
import re
import sys
from pathlib import Path

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"FAIL {message}")


# Straps of each supply net on one layer, in um
def read_straps(path, layer):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no UNITS or SPECIALNETS section")
    scale = int(units.group(1))
    straps = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for kind, width, x1, y1, x2, y2 in STRIPE.findall(block):
            if kind != layer:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, half = int(x1), int(y1), int(x2), int(y2), int(width) / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                fail(f"{path}: a {layer} stripe of {net} is not straight")
            straps.setdefault(net, []).append(tuple(value / scale for value in box))
    return straps


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def port_lines(layer, boxes):
    lines = ["    PORT", "      CLASS BUMP ;", f"      LAYER {layer} ;"]
    lines += [f"        RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;" for box in boxes]
    lines.append("    END")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, type=Path, help="abstract LEF from the router")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF of the top")
    parser.add_argument("--bumps", required=True, type=Path, help="bump map: bump, net, x_um, y_um, pad_um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    straps = read_straps(arguments.def_file, arguments.layer)
    with arguments.bumps.open() as stream:
        bumps = list(csv.DictReader(stream, delimiter="\t"))
    if not bumps:
        fail(f"{arguments.bumps} lists no bump")

    # Cut each net's straps to its bumps' pads
    # A pad spans straps of both nets of its pair, because the M8 and M9 grid
    # alternates them. Only its own net's metal under it becomes a pin.
    pins = {}
    for bump in bumps:
        net = bump["net"]
        x, y, half = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"]) / 2
        pad = (x - half, y - half, x + half, y + half)
        boxes = [box for strap in straps.get(net, []) if (box := overlap(strap, pad))]
        if not boxes:
            fail(f"{bump['bump']} at ({x}, {y}) finds no {arguments.layer} strap of {net} under its pad")
        pins.setdefault(net, []).extend(boxes)
    print(f"bump pins on {arguments.layer}: " + ", ".join(f"{net} {len(boxes)} shapes" for net, boxes in sorted(pins.items())))

    # Add the ports to the abstract
    lines = arguments.abstract.read_text().splitlines()
    added = set()
    output = []
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        if current in pins and words == ["END", current]:
            output += port_lines(arguments.layer, pins[current])
            added.add(current)
            current = None
        if words[:1] == ["OBS"]:
            for net in sorted(set(pins) - added):
                use = "GROUND" if net.startswith("VSS") else "POWER"
                output += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
                output += port_lines(arguments.layer, pins[net])
                output.append(f"  END {net}")
                added.add(net)
        output.append(line)
    if added != set(pins):
        fail(f"{arguments.abstract}: no place found for the pins of {', '.join(sorted(set(pins) - added))}")
    arguments.out.write_text("\n".join(output) + "\n")
    print(f"abstract with bump pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
