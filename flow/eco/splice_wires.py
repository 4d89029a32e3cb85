#!/usr/bin/env python3
"""Wires of the touched nets as a script for the patched database"""

import argparse
import sys

import def_wiring


def paths(net, layers):
    """The net's wiring statements as path lists for splice_net."""
    result = []
    tokens = net.attributes
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in def_wiring.WIRE_TYPES:
            kind = tokens[index + 1]
            index += 2
        elif tokens[index] == "NEW" and result:
            index += 1
        else:
            index += 1
            continue
        layer = tokens[index]
        if layer not in layers:
            raise def_wiring.DefError(f"net {net.name}: no layer {layer}")
        index += 1
        rule = net.rule or ""
        if tokens[index] == "TAPER":
            rule = ""
            index += 1
        elif tokens[index] == "TAPERRULE":
            rule = tokens[index + 1]
            index += 2
        items = []
        last = None
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            token = tokens[index]
            if token == "(":
                point, ext, index = def_wiring.read_point(tokens, index, last)
                if ext is not None:
                    raise def_wiring.DefError(f"net {net.name}: a point's own extension is not handled")
                items.append(f"{{P {point[0]} {point[1]}}}")
                last = point
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                items.append("{R " + " ".join(str(int(value)) for value in values) + "}")
                index += 7
            elif token in ("MASK", "VIRTUAL", "STYLE") or token in def_wiring.ORIENTS:
                raise def_wiring.DefError(f"net {net.name}: {token} in wiring is not handled")
            else:
                items.append(f"{{V {token}}}")
                index += 1
        result.append(f"{{{kind} {layer} {{{rule}}} {' '.join(items)}}}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="DEF of the held route")
    parser.add_argument("--held", required=True, help="DEF that the held route read")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--top-layer", required=True, help="highest routing layer that the touched nets may use")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        routed = def_wiring.read_def(arguments.routed)
        held = def_wiring.read_def(arguments.held)
        technology = def_wiring.Technology(arguments.lef, routed)
        with open(arguments.nets) as file:
            touched = sorted({line.strip() for line in file if line.strip()})

        # Check that the held route placed and added no cell
        if def_wiring.section_lines(routed, "COMPONENTS") != def_wiring.section_lines(held, "COMPONENTS"):
            sys.exit("the held route changed the components: its wiring is not spliced")

        # Check that every touched net is routed within the layers
        regular = def_wiring.nets(routed, "NETS")
        allowed = technology.order[:technology.order.index(arguments.top_layer) + 1]
        lines = []
        wired = 0
        faults = []
        for name in touched:
            if name not in regular:
                continue
            net = regular[name]
            if not net.routed:
                if len(net.connections) > 1:
                    faults.append(f"{name}: {len(net.connections)} pins and no wire")
                continue
            boxes, vias = def_wiring.regular_shapes(net, technology)
            used = {layer for layer, _, _ in boxes} | {layer for via in vias for layer in technology.routing_pair(via[0])}
            above = sorted(used - set(allowed))
            if above:
                faults.append(f"{name}: wire on {' '.join(above)}, above {arguments.top_layer}")
            lines.append(f"splice_net {name} {{\n  " + "\n  ".join(paths(net, technology.widths)) + "\n}")
            wired += 1
        for fault in faults:
            print("  " + fault)
        if faults:
            sys.exit(f"touched nets not routed as required: {len(faults)}")
    except (def_wiring.DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"splice_wires: {error}")

    with open(arguments.out, "w") as file:
        file.write(f"# Wires of {wired} touched nets, written by flow/eco/splice_wires.py from {arguments.routed}\n")
        file.write("\n".join(lines) + "\n")
    print(f"{wired} of {len(touched)} touched nets carry wires, all within {allowed[0]} to {arguments.top_layer}: "
          f"{arguments.out}")


if __name__ == "__main__":
    main()
