#!/usr/bin/env python3
"""Abstract against layout"""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

from bump_pins import read_straps

PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "LAYER", "RECT", "VIA", "END", "ANTENNAGATEAREA",
             "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Layer names to GDS layer and datatype, from the kit's technology file
def read_layer_map(path):
    text = Path(path).read_text()
    pairs = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not pairs:
        fail(f"{path} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def read_lef(path, cell):
    lines = Path(path).read_text().splitlines()
    size = origin = None
    pins = {}
    vias = {}
    inside = False
    pin = layer = via = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["MACRO", cell]:
            inside = True
            continue
        if not inside:
            # Note each via's layers
            if words[0] == "VIA" and len(words) == 2:
                via = words[1]
                vias[via] = set()
            elif via and words[0] in ("LAYERS", "LAYER"):
                vias[via].update(words[1:])
            elif via and words == ["END", via]:
                via = None
            continue
        if pin is None:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": [], "vias": []}
            elif words[:2] == ["END", cell]:
                break
            continue
        if words[0] not in PIN_WORDS:
            fail(f"{path}:{number}: no reading for '{raw.strip()}' in pin {pin}")
        if words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:5]]
            pins[pin]["rects"].append((layer, tuple(values)))
        elif words[0] == "VIA":
            if words[3] not in vias:
                fail(f"{path}:{number}: pin {pin} places via {words[3]}, which the LEF does not define")
            pins[pin]["vias"].append((words[3], float(words[1]), float(words[2])))
        elif words == ["END", pin]:
            pin = layer = None
    if size is None:
        fail(f"{path} has no macro {cell} with a SIZE")
    return size, origin or (0.0, 0.0), pins, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF, to hold each supply shape to its own net's straps")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    layers = read_layer_map(arguments.lyt)
    size, origin, pins, vias = read_lef(arguments.lef, arguments.cell)
    print(f"{arguments.lef}: {arguments.cell} {size[0]} x {size[1]} um, {len(pins)} pins")

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        fail(f"{arguments.gds} has no cell {arguments.cell}")
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    def layer_index(name):
        if name not in layers:
            fail(f"layer {name} is not in {arguments.lyt}")
        return layout.layer(*layers[name])

    failures = []

    # Compare the outline
    outline = db.Box(units(-origin[0]), units(-origin[1]), units(size[0] - origin[0]), units(size[1] - origin[1]))
    boundary = list(cell.shapes(layer_index("DIEAREA")).each())
    if len(boundary) != 1 or boundary[0].bbox() != outline:
        failures.append(f"outline: the GDS has {[str(shape.bbox()) for shape in boundary]} on DIEAREA, the LEF {outline}")
    if not cell.bbox().inside(outline):
        failures.append(f"outline: the GDS extends to {cell.bbox()}, beyond the LEF's {outline}")
    print(f"outline: LEF {outline}, GDS DIEAREA {[str(shape.bbox()) for shape in boundary]}, GDS extent {cell.bbox()}")

    # Collect the GDS pins and labels of the cell itself
    pin_boxes = {}
    labels = {}
    for name in {layer for pin in pins.values() for layer, _ in pin["rects"]}:
        pin_boxes[name] = {shape.bbox() for shape in cell.shapes(layer_index(name + ".PIN")).each()}
    for name in layers:
        if name.endswith(".LABEL"):
            for shape in cell.shapes(layer_index(name)).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name.removesuffix(".LABEL"), shape.text_pos))
    metal = {}

    straps = {}

    def bare(boxes, region):
        missing = db.Region(boxes) - region
        return [] if missing.is_empty() else [box for box in boxes if not db.Region(box).interacting(missing).is_empty()]

    def uncovered(layer, boxes):
        """The boxes that GDS metal on the layer does not cover, checked at once."""
        if not boxes:
            return []
        if layer not in metal:
            metal[layer] = db.Region(cell.begin_shapes_rec(layer_index(layer))).merged()
        return bare(boxes, metal[layer])

    def off_net(net, layer, boxes):
        """The boxes that the net's own straps in the DEF do not cover."""
        if layer not in straps:
            straps[layer] = {name: db.Region([db.Box(*(units(value) for value in box)) for box in found]).merged()
                             for name, found in read_straps(arguments.def_file, layer).items()}
        return bare(boxes, straps[layer].get(net, db.Region()))

    # Compare each pin
    # Straps that the abstract names as supply pins are plain metal in the
    # GDS, so a supply shape passes on metal, and its vias on metal of each
    # of their layers.
    checked = 0
    for pin, view in sorted(pins.items()):
        if not view["rects"]:
            failures.append(f"{pin}: the LEF gives it no shape")
            continue
        supply = view["use"] in ("POWER", "GROUND")
        on_metal = {}
        on_straps = {}
        for layer, rect in view["rects"]:
            box = db.Box(*(units(value) for value in rect))
            if box in pin_boxes[layer]:
                continue
            if supply:
                on_metal.setdefault(layer, []).append(box)
                on_straps.setdefault(layer, []).append(box)
            else:
                failures.append(f"{pin}: {layer} {rect} has no matching shape in the GDS")
        for name, x, y in view["vias"]:
            for layer in sorted(vias[name]):
                if layer + ".PIN" in layers:
                    on_metal.setdefault(layer, []).append(db.Box(units(x) - 1, units(y) - 1, units(x) + 1, units(y) + 1))
        for layer, boxes in sorted(on_metal.items()):
            for box in uncovered(layer, boxes):
                failures.append(f"{pin}: {layer} {box.to_dtype(dbu)} has no metal under it in the GDS")
        for layer, boxes in sorted(on_straps.items()) if arguments.def_file else []:
            for box in off_net(pin, layer, boxes):
                failures.append(f"{pin}: {layer} {box.to_dtype(dbu)} lies off the straps of {pin} in the DEF")
        found = [(layer, position) for layer, position in labels.get(pin, [])
                 if any(db.Box(*(units(value) for value in rect)).contains(position)
                        for rect_layer, rect in view["rects"] if rect_layer == layer)]
        if not found and not supply:
            failures.append(f"{pin}: no label {pin} on its shapes in the GDS")
        if not found and supply:
            print(f"{pin}: {len(view['rects'])} shapes and {len(view['vias'])} vias on GDS metal, no label (the GDS names no strap)")
        checked += 1

    # Every labelled pin of the GDS must be in the LEF
    for name in sorted(set(labels) - set(pins)):
        failures.append(f"{name}: labelled in the GDS, missing from the LEF")

    for message in failures[:40]:
        print(f"FAIL {message}")
    if failures:
        print(f"{arguments.cell}: FAIL, {len(failures)} differences between {arguments.lef} and {arguments.gds}")
        return 1
    print(f"{arguments.cell}: PASS, outline and {checked} pins agree between {arguments.lef} and {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
