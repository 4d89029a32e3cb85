#!/usr/bin/env python3
"""Held nets as special wiring for the metal-only route"""

import argparse
import collections
import sys
import time

import klayout.db as kdb

import def_wiring


def read_names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


def special_entry(net, technology):
    boxes, vias = def_wiring.regular_shapes(net, technology)
    head = "    - " + net.name + "".join(" ( " + " ".join(connection) + " )" for connection in net.connections)
    lines = [head + (f" + USE {net.use}" if net.use else "")]
    for layer, mask, box in boxes:
        masked = f" + MASK {mask}" if mask else ""
        lines.append(f"      + ROUTED{masked} + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    for index, (via, x, y, mask) in enumerate(vias):
        bottom = technology.routing_pair(via)[0]
        masked = f" MASK {mask}" if mask else ""
        start = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(f"{start}{bottom} 0 ( {x} {y} ){masked} {via}")
    lines[-1] += " ;"
    return lines, len(boxes), len(vias)


def hold(arguments):
    started = time.time()
    layout = def_wiring.read_def(arguments.def_file)
    technology = def_wiring.Technology(arguments.lef, layout)
    touched = read_names(arguments.nets)
    regular = def_wiring.nets(layout, "NETS")
    special = def_wiring.nets(layout, "SPECIALNETS")
    missing = sorted(name for name in touched if name not in regular and name not in special)
    routed = sorted(name for name in touched if name in regular and regular[name].routed)
    if routed:
        sys.exit(f"touched nets still carry wires: {' '.join(routed[:10])}")
    print(f"{len(regular)} nets, {len(touched)} touched ({len(missing)} of them removed by the change)")

    # Move every net that stays to the special nets
    held_lines = []
    held = boxes = vias = 0
    for name, net in regular.items():
        if name in touched:
            continue
        lines, box_count, via_count = special_entry(net, technology)
        held_lines += lines
        held += 1
        boxes += box_count
        vias += via_count
    kept = [line for name, net in regular.items() if name in touched for line in net.lines]
    print(f"nets held as special wiring: {held}, with {boxes} wire boxes and {vias} vias")

    # Write the DEF with the two net sections rebuilt
    lines = layout["lines"]
    special_start, special_end = layout["sections"]["SPECIALNETS"]
    nets_start, nets_end = layout["sections"]["NETS"]
    if not special_end < nets_start:
        sys.exit("SPECIALNETS must come before NETS")
    output = lines[:special_start]
    output.append(f"SPECIALNETS {len(special) + held} ;")
    output += lines[special_start + 1:special_end]
    output += held_lines
    output += lines[special_end:nets_start]
    output.append(f"NETS {len(regular) - held} ;")
    output += kept
    output += lines[nets_end:]
    with open(arguments.out, "w") as file:
        file.write("\n".join(output))
    print(f"held DEF written to {arguments.out} in {time.time() - started:.1f} s")


def region(boxes):
    layers = collections.defaultdict(kdb.Region)
    for layer, mask, box in boxes:
        layers[(layer, mask)].insert(kdb.Box(*box))
    return layers


def check(arguments):
    started = time.time()
    before = def_wiring.read_def(arguments.before)
    after = def_wiring.read_def(arguments.after)
    technology = def_wiring.Technology(arguments.lef, before)
    touched = read_names(arguments.nets)
    start = def_wiring.nets(before, "NETS")
    start_special = def_wiring.nets(before, "SPECIALNETS")
    end = def_wiring.nets(after, "NETS")
    end_special = def_wiring.nets(after, "SPECIALNETS")
    faults = []

    # Compare the supply nets as written
    for name, net in start_special.items():
        if name not in end_special or end_special[name].wiring != net.wiring:
            faults.append(f"{name}: special wiring changed")

    # Compare each held net's shapes, per layer, and its vias
    compared = 0
    for name, net in start.items():
        if name in touched:
            if name not in end:
                faults.append(f"{name}: touched net is missing after the route")
            continue
        if name not in end_special:
            faults.append(f"{name}: held net is not special after the route")
            continue
        boxes, vias = def_wiring.regular_shapes(net, technology)
        held_boxes, held_vias = def_wiring.special_shapes(end_special[name], technology)
        if sorted(vias) != sorted(held_vias):
            faults.append(f"{name}: vias differ ({len(vias)} before, {len(held_vias)} after)")
        start_layers, end_layers = region(boxes), region(held_boxes)
        for key in sorted(set(start_layers) | set(end_layers)):
            difference = start_layers.get(key, kdb.Region()) ^ end_layers.get(key, kdb.Region())
            if not difference.is_empty():
                faults.append(f"{name}: shapes on {key[0]} differ by {difference.area()} square units")
        compared += 1
    extra = sorted(name for name in end if name not in touched)
    for name in extra:
        faults.append(f"{name}: routed as a regular net, though not touched")

    print(f"held nets compared: {compared}, supply nets: {len(start_special)}, in {time.time() - started:.1f} s")
    for fault in faults[:40]:
        print("  " + fault)
    if faults:
        sys.exit(f"held wiring check FAILED: {len(faults)} faults")
    print("held wiring check passed: every held net has the same shapes on every layer and the same vias")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write a DEF whose untouched nets are special wiring")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--nets", required=True, help="touched nets, one a line")
    hold_parser.add_argument("--lef", nargs="+", required=True)
    hold_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="compare the held nets' shapes before and after the route")
    check_parser.add_argument("--before", required=True)
    check_parser.add_argument("--after", required=True)
    check_parser.add_argument("--nets", required=True)
    check_parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        hold(arguments) if arguments.command == "hold" else check(arguments)
    except (def_wiring.DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"special_nets: {error}")


if __name__ == "__main__":
    main()
