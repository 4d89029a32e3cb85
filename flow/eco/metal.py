#!/usr/bin/env python3
# Metal-only ECO plan on spare cells

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty, register_name, simulate  # noqa: E402
from plan import WIDTH, Level, compare, read_placement  # noqa: E402

# Functions that the spare groups offer, as families of the kit's masters
SPARE_FAMILY = re.compile(r"^(.*?)(x\w*)?_ASAP7_75t_\w+$")

# Decompositions of functions that no spare has, into functions that one has
# Each entry gives the cells in order; "in:X" is an input pin of the
# replaced cell, "cell:K" the output of the K-th new cell.
DECOMPOSE = {
    "OR2": [("NOR2", {"A": "in:A", "B": "in:B"}), ("INV", {"A": "cell:0"})],
    "OR3": [("NOR3", {"A": "in:A", "B": "in:B", "C": "in:C"}), ("INV", {"A": "cell:0"})],
    "NAND3": [("AND3", {"A": "in:A", "B": "in:B", "C": "in:C"}), ("INV", {"A": "cell:0"})],
    "AO21": [("AOI21", {"A1": "in:A1", "A2": "in:A2", "B": "in:B"}), ("INV", {"A": "cell:0"})],
    "OA21": [("OAI21", {"A1": "in:A1", "A2": "in:A2", "B": "in:B"}), ("INV", {"A": "cell:0"})],
    "AOI22": [("AO22", {"A1": "in:A1", "A2": "in:A2", "B1": "in:B1", "B2": "in:B2"}), ("INV", {"A": "cell:0"})],
    "AND4": [("AND2", {"A": "in:A", "B": "in:B"}), ("AND3", {"A": "cell:0", "B": "in:C", "C": "in:D"})],
    "NOR4": [("NOR2", {"A": "in:A", "B": "in:B"}), ("INV", {"A": "cell:0"}), ("NOR3", {"A": "cell:1", "B": "in:C", "C": "in:D"})],
    "OR4": [("NOR3", {"A": "in:A", "B": "in:B", "C": "in:C"}), ("INV", {"A": "in:D"}), ("NAND2", {"A": "cell:0", "B": "cell:1"})],
    "NAND4": [("AND2", {"A": "in:A", "B": "in:B"}), ("AND3", {"A": "cell:0", "B": "in:C", "C": "in:D"}), ("INV", {"A": "cell:1"})],
    "AO32": [("AND3", {"A": "in:A1", "B": "in:A2", "C": "in:A3"}),
             ("AO22", {"A1": "cell:0", "A2": "cell:0", "B1": "in:B1", "B2": "in:B2"})],
    "AO33": [("AND3", {"A": "in:A1", "B": "in:A2", "C": "in:A3"}), ("AND3", {"A": "in:B1", "B": "in:B2", "C": "in:B3"}),
             ("AO22", {"A1": "cell:0", "A2": "cell:0", "B1": "cell:1", "B2": "cell:1"})],
    "AO221": [("AO22", {"A1": "in:A1", "A2": "in:A2", "B1": "in:B1", "B2": "in:B2"}), ("NOR2", {"A": "cell:0", "B": "in:C"}),
              ("INV", {"A": "cell:1"})],
    "OA22": [("NOR2", {"A": "in:A1", "B": "in:A2"}), ("NOR2", {"A": "in:B1", "B": "in:B2"}),
             ("NOR2", {"A": "cell:0", "B": "cell:1"})],
    "OA211": [("OAI21", {"A1": "in:A1", "A2": "in:A2", "B": "in:B"}), ("INV", {"A": "in:C"}),
              ("NOR2", {"A": "cell:0", "B": "cell:1"})],
    "OA31": [("NOR3", {"A": "in:A1", "B": "in:A2", "C": "in:A3"}), ("INV", {"A": "in:B1"}),
             ("NOR2", {"A": "cell:0", "B": "cell:1"})],
}


# Spares that can stand in for a function with an input repeated or tied low
SUBSTITUTE = {
    "NOR2": [("NOR3", {"A": "A", "B": "B", "C": "low"}), ("AOI21", {"A1": "A", "A2": "A", "B": "B"})],
    "AND2": [("AND3", {"A": "A", "B": "B", "C": "A"}), ("AO22", {"A1": "A", "A2": "B", "B1": "low", "B2": "low"})],
    "INV": [("NOR2", {"A": "A", "B": "A"}), ("NAND2", {"A": "A", "B": "A"})],
    "BUF": [("AND2", {"A": "A", "B": "A"})],
}


def log(text):
    print(text, flush=True)


def family(master):
    match = SPARE_FAMILY.match(master)
    return match.group(1) if match else master


def drop_spares(level, spares):
    # Leave the spare flops out of a level's registers, sources and endpoints
    names = {register_name(name) for name in spares}
    for register in names:
        level.registers.pop(register, None)
        level.gate_of.pop(register, None)
    for table in (level.sources, level.endpoints):
        for key in [k for k in table if k.startswith("reg:") and k.split(":")[1] in names]:
            del table[key]
    for gate, registers in list(level.gates.items()):
        level.gates[gate] = frozenset(r for r in registers if r not in names)


def read_spares(path):
    # Spare cells of the start: name, master and group, from its spare plan
    spares = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["spare_cell"]:
                spares[words[2]] = {"group": words[1], "master": words[3]}
    if not spares:
        raise SystemExit("no spare cells in %s" % path)
    return spares


def simulate_forced(netlist, base, overrides, mask, pin_overrides=None):
    # Simulate with the given nets and pins held at new values: cut each
    # from its driver by giving its loads a fresh source
    saved = {}
    pin_overrides = pin_overrides or {}
    for (cell, pin) in pin_overrides:
        saved.setdefault(cell, {})[pin] = netlist.cells[cell]["pins"][pin]
        netlist.cells[cell]["pins"][pin] = "<forced>%s/%s" % (cell, pin)
    for net in overrides:
        for cell, pin in netlist.loads.get(net, []):
            if cell.startswith("<") or (cell, pin) in pin_overrides:
                continue
            saved.setdefault(cell, {})[pin] = net
            netlist.cells[cell]["pins"][pin] = "<forced>" + net
    try:
        sources = {}
        for name, value in base.items():
            driver = netlist.driver.get(name)
            if driver is None or driver[0] == "<port>" or (not driver[0].startswith("<") and netlist.kind(driver[0]) != "logic"):
                sources[name] = value
        for net, value in overrides.items():
            sources["<forced>" + net] = value
        for (cell, pin), value in pin_overrides.items():
            sources["<forced>%s/%s" % (cell, pin)] = value
        return simulate(netlist, None, sources, mask)
    finally:
        for cell, pins in saved.items():
            for pin, net in pins.items():
                netlist.cells[cell]["pins"][pin] = net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start, with its spares")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="spare plan of the start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cache", default=None)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"])
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    parser.add_argument("--reuse", default=None, help="summary of a first plan, whose freed cells may serve the change")
    args = parser.parse_args()

    library = read_liberty(args.liberty, args.cache)
    start = Level(Netlist(args.start, library), args.clock)
    patched = Level(Netlist(args.patched, library), args.clock)
    places, units = read_placement(args.def_path)
    spares = read_spares(args.spares)

    # The start cells that a first plan frees lie where the changed logic
    # was, so they may serve the change too, each with its nearest group's tie
    candidates = dict(spares)
    if args.reuse:
        group_places = {}
        for name, spare in spares.items():
            if name in places:
                group_places.setdefault(spare["group"], []).append(places[name])
        for name in json.load(open(args.reuse))["freed"]:
            if name not in places:
                continue
            x, y = places[name]
            group = min(group_places, key=lambda g: min(math.hypot(px - x, py - y) for px, py in group_places[g]))
            candidates[name] = {"group": group, "master": start.netlist.cells[name]["master"]}
    log("start: %d cells, %d registers; patched: %d cells, %d registers; %d spare cells"
        % (len(start.netlist.cells), len(start.registers), len(patched.netlist.cells), len(patched.registers), len(spares)))

    # Simulate both from the same sources
    # The spares read their ties and drive nothing, so they are left out of
    # the comparison as registers with no partner.
    drop_spares(start, spares)
    result = compare(start, patched, 1, args.inserted)
    values, mask = result["values"], result["mask"]
    start_values, patched_values = result["frozen_values"], result["patched_values"]
    changed = result["changed"]
    new_registers = result["new_registers"]
    log("changed endpoints: %d, new registers: %s" % (len(changed), new_registers))

    # Walk back from each changed endpoint while both netlists have the same
    # gate and the start's gate feeds nothing else, and find the first pin
    # whose value differs below a matched gate
    start_net = start.netlist
    patched_net = patched.netlist
    points = {}

    def walk(frozen_net, wanted_net, depth, load):
        if start_values.get(frozen_net) == patched_values.get(wanted_net):
            return
        frozen_driver = start_net.driver.get(frozen_net)
        wanted_driver = patched_net.driver.get(wanted_net)
        same = (depth < 12 and frozen_driver and wanted_driver
                and not frozen_driver[0].startswith("<") and not wanted_driver[0].startswith("<")
                and start_net.kind(frozen_driver[0]) == "logic" and patched_net.kind(wanted_driver[0]) == "logic"
                and family(start_net.cells[frozen_driver[0]]["master"]) == family(patched_net.cells[wanted_driver[0]]["master"])
                and frozen_driver[1] == wanted_driver[1]
                and len(start_net.loads.get(frozen_net, [])) == 1)
        if not same:
            points.setdefault(load, set()).add(wanted_net)
            return
        frozen_cell = start_net.cells[frozen_driver[0]]
        wanted_cell = patched_net.cells[wanted_driver[0]]
        for pin, net in wanted_cell["pins"].items():
            if library[wanted_cell["master"]]["pins"][pin]["direction"] != "input":
                continue
            walk(frozen_cell["pins"][pin], net, depth + 1, (frozen_driver[0], pin))

    for key, cell, pin, net in changed:
        if key.startswith("gate:"):
            raise SystemExit("a clock gate's enable changes (%s); spares have no clock gate" % key)
        if cell == "<port>":
            raise SystemExit("output port %s changes; ports keep their drivers" % pin)
        walk(start_net.cells[cell]["pins"][pin], net, 0, (cell, pin))
    for load, wanted in sorted(points.items()):
        if len(wanted) != 1:
            raise SystemExit("pin %s/%s must take %d different values" % (load[0], load[1], len(wanted)))

    # Group the pins by net: a net whose every load wants one new value is
    # driven anew as a whole, and other pins move to the new value's net
    by_net = {}
    for (cell, pin), wanted in points.items():
        by_net.setdefault(start_net.cells[cell]["pins"][pin], {})[(cell, pin)] = next(iter(wanted))
    whole = {}
    moved = {}
    for net, loads in sorted(by_net.items()):
        all_loads = {(c, p) for c, p in start_net.loads.get(net, []) if not c.startswith("<")}
        wanted = set(loads.values())
        driver = start_net.driver.get(net)
        if (set(loads) == all_loads and len(wanted) == 1 and len(start_net.loads.get(net, [])) == len(all_loads)
                and driver and not driver[0].startswith("<") and start_net.kind(driver[0]) == "logic"):
            whole[net] = next(iter(wanted))
        else:
            moved.update(loads)
    log("nets to drive anew: %d, pins to move: %d" % (len(whole), len(moved)))
    for net, wanted in sorted(whole.items()):
        log("  drive %s anew with the value of %s (%d loads, driver %s)" % (net, wanted, len(start_net.loads.get(net, [])), start_net.driver.get(net)))

    # Build the new value of each net from existing nets, new registers and new gates
    by_value = result["by_value"]
    register_nets = {}
    for register in new_registers:
        cell = patched.registers[register]
        register_nets[patched_net.cells[cell]["pins"]["QN"]] = register
    gates = []
    mapped = {}
    new_nets = []

    def net_for(net, avoid):
        if net in mapped:
            return mapped[net]
        if net in register_nets:
            mapped[net] = ("register", register_nets[net])
            return mapped[net]
        value = patched_values.get(net)
        if value in by_value and by_value[value] not in avoid:
            mapped[net] = ("net", by_value[value])
            return mapped[net]
        driver = patched_net.driver.get(net)
        if driver is None or driver[0].startswith("<") or patched_net.kind(driver[0]) != "logic":
            raise SystemExit("patched net %s has no start net and no gate" % net)
        cell = patched_net.cells[driver[0]]
        inputs = {}
        for pin, input_net in cell["pins"].items():
            if library[cell["master"]]["pins"][pin]["direction"] == "input":
                inputs[pin] = net_for(input_net, avoid)
        output = "eco3_n%d" % len(new_nets)
        new_nets.append(output)
        gates.append({"family": family(cell["master"]), "inputs": inputs, "output": output, "source": driver[0]})
        mapped[net] = ("net", output)
        return mapped[net]

    # A net that a buffer drives keeps the buffer, whose input takes the new
    # value, so that the repair's buffering of its loads stays
    drives = {}
    moves = {}
    for frozen_net, wanted in sorted(whole.items()):
        driver = start_net.driver.get(frozen_net)
        cell = start_net.cells.get(driver[0]) if driver else None
        if cell and family(cell["master"]) == "BUF" and "A" in cell["pins"]:
            moves[(driver[0], "A")] = net_for(wanted, {frozen_net, cell["pins"]["A"]})
            log("  keep buffer %s on %s, its input taking the new value" % (driver[0], frozen_net))
            continue
        drives[frozen_net] = net_for(wanted, {frozen_net})
    for load, wanted in sorted(moved.items()):
        moves[load] = net_for(wanted, {start_net.cells[load[0]]["pins"][load[1]]})
    register_data = {}
    for register in new_registers:
        cell = patched.registers[register]
        register_data[register] = net_for(patched_net.cells[cell]["pins"]["D"], set())
        gate = patched.gate_of.get(register)
        if gate is not None:
            raise SystemExit("new register %s has a clock gate; spare flops sit on free leaves" % register)
    # A net driven anew from a net that exists takes a spare buffer, so that
    # its wires to its loads stay as they are
    for frozen_net, (kind, name) in sorted(drives.items()):
        if kind == "net" and name.startswith("eco3_n"):
            continue
        output = "eco3_n%d" % len(new_nets)
        new_nets.append(output)
        gates.append({"family": "BUF", "inputs": {"A": (kind, name)}, "output": output, "source": frozen_net})
        drives[frozen_net] = ("net", output)
    log("new logic: %d gates, %d registers" % (len(gates), len(new_registers)))

    # Put every gate into a function that a spare offers
    # A function with fewer cells left than gates that want it is built
    # from others
    spare_families = {}
    for candidate in candidates.values():
        spare_families[family(candidate["master"])] = spare_families.get(family(candidate["master"]), 0) + 1
    cells = []
    for gate in gates:
        if spare_families.get(gate["family"], 0) > 0:
            spare_families[gate["family"]] -= 1
            cells.append(gate)
            continue
        recipe = DECOMPOSE.get(gate["family"])
        if recipe is None:
            raise SystemExit("no spare function for %s (%s)" % (gate["family"], gate["source"]))
        outputs = []
        for index, (kind, pins) in enumerate(recipe):
            inputs = {}
            for pin, source in pins.items():
                where, name = source.split(":")
                inputs[pin] = gate["inputs"][name] if where == "in" else ("net", outputs[int(name)])
            output = gate["output"] if index == len(recipe) - 1 else "eco3_n%d" % len(new_nets)
            if index < len(recipe) - 1:
                new_nets.append(output)
            outputs.append(output)
            cells.append({"family": kind, "inputs": inputs, "output": output, "source": gate["source"]})

    # Place each new cell at the mean of what it connects to, then give it the
    # nearest free spare of its function
    def place_of(ref):
        kind, name = ref
        if kind == "register":
            return None
        points_found = []
        driver = start_net.driver.get(name)
        if driver and driver[0] in places:
            points_found.append(places[driver[0]])
        for cell, pin in start_net.loads.get(name, [])[:8]:
            if cell in places:
                points_found.append(places[cell])
        return points_found

    anchors = {}
    for frozen_net in drives:
        anchors[frozen_net] = place_of(("net", frozen_net)) or []
    spare_places = {name: places[name] for name in candidates if name in places}
    free = {name for name in spare_places}
    chosen = {}

    def nearest(wanted_family, x, y, pins=None):
        # A spare of the function itself, or one that stands in for it at
        # a cost of 2 um
        options = [(wanted_family, None, 0.0)] + [(f, m, 2.0 * units) for f, m in SUBSTITUTE.get(wanted_family, [])]
        best = None
        for name in free:
            for option_family, pin_map, penalty in options:
                if family(candidates[name]["master"]) != option_family:
                    continue
                sx, sy = spare_places[name]
                distance = math.hypot(sx - x, sy - y)
                if best is None or distance + penalty < best[0] + best[3]:
                    best = (distance, name, pin_map, penalty)
        if best is None:
            raise SystemExit("no free spare of %s" % wanted_family)
        free.discard(best[1])
        if pins is not None:
            pins["map"] = best[2]
        return best[1], best[0] / units

    # Registers first: each takes the spare flop nearest to what its data reads
    flops = {}
    for register in new_registers:
        ref = register_data[register]
        spots = place_of(ref) or []
        for gate in cells:
            if ("net", gate["output"]) == ref:
                for source in gate["inputs"].values():
                    spots += place_of(source) or []
        if not spots:
            spots = [p for net in drives for p in anchors[net]]
        x = sum(p[0] for p in spots) / len(spots)
        y = sum(p[1] for p in spots) / len(spots)
        name, distance = nearest("SDFH", x, y)
        flops[register] = name
        log("register %s on spare %s, %.1f um from its logic" % (register, name, distance))

    def reference(ref):
        kind, name = ref
        if kind == "register":
            return flops[name] + "/QN"
        return name

    # A cell that reads and drives only other new cells waits until one of
    # them has its spare
    produced = {}
    waiting = list(cells)
    while waiting:
        left = []
        for cell in waiting:
            spots = []
            for source in cell["inputs"].values():
                if source[0] == "register":
                    spots.append(spare_places[flops[source[1]]])
                elif source[1] in produced:
                    spots.append(produced[source[1]])
                else:
                    spots += place_of(source) or []
            for net, ref in drives.items():
                if ref == ("net", cell["output"]):
                    spots += anchors[net]
            for (load, pin), ref in moves.items():
                if ref == ("net", cell["output"]) and load in places:
                    spots.append(places[load])
            for other in cells:
                if other.get("spare") and ("net", cell["output"]) in other["inputs"].values():
                    spots.append(spare_places[other["spare"]])
            if not spots:
                left.append(cell)
                continue
            x = sum(p[0] for p in spots) / len(spots)
            y = sum(p[1] for p in spots) / len(spots)
            cell["spare"], cell["distance"] = nearest(cell["family"], x, y, cell)
            produced[cell["output"]] = spare_places[cell["spare"]]
        if len(left) == len(waiting):
            raise SystemExit("new cell for %s connects to nothing placed" % left[0]["source"])
        waiting = left

    # A start net that four or more new cells read gets a spare buffer
    # beside its driver, so that the driver sees one short stub and the
    # start's paths through it keep their timing. A buffer more than 20 um
    # from the driver would add the stub it is meant to save.
    readers = {}
    for cell in cells:
        for pin, source in cell["inputs"].items():
            if source[0] == "net" and not source[1].startswith("eco3_n"):
                readers.setdefault(source[1], []).append((cell, pin))
    for net, users in sorted(readers.items()):
        driver = start_net.driver.get(net)
        if len(users) < 4 or not driver or driver[0] not in places:
            continue
        buffer = {"family": "BUF", "inputs": {"A": ("net", net)}, "source": net}
        x, y = places[driver[0]]
        buffer["spare"], buffer["distance"] = nearest("BUF", x, y, buffer)
        if buffer["distance"] > 20.0:
            free.add(buffer["spare"])
            log("net %s feeds %d new cells directly, the nearest spare buffer being %.1f um from its driver"
                % (net, len(users), buffer["distance"]))
            continue
        output = "eco3_n%d" % len(new_nets)
        new_nets.append(output)
        buffer["output"] = output
        for cell, pin in users:
            cell["inputs"][pin] = ("net", output)
        cells.append(buffer)
        log("net %s feeds %d new cells through spare %s, %.1f um from its driver" % (net, len(users), buffer["spare"], buffer["distance"]))
    log("spares used: %d gates, %d flops" % (len(cells), len(flops)))

    # Turn the plan into connections on the start's cells
    qn_net = {register: start_net.cells[name]["pins"]["QN"] for register, name in flops.items()}
    alias = {}
    edits = []
    for frozen_net, (kind, name) in sorted(drives.items()):
        driver = start_net.driver[frozen_net]
        edits.append(("disconnect", driver[0], driver[1], None))
        # A new cell drives the first start net that takes its value, and
        # the loads of any other such net move onto that one
        if kind == "net" and name.startswith("eco3_n") and name not in alias:
            alias[name] = frozen_net
            continue
        source = qn_net[name] if kind == "register" else alias.get(name, name)
        for cell, pin in start_net.loads.get(frozen_net, []):
            if cell.startswith("<"):
                raise SystemExit("net %s drives a port, which keeps its driver" % frozen_net)
            edits.append(("connect", cell, pin, source))

    def resolve(ref):
        kind, name = ref
        return qn_net[name] if kind == "register" else alias.get(name, name)

    for (cell, pin), ref in sorted(moves.items()):
        edits.append(("connect", cell, pin, resolve(ref)))

    for register, name in flops.items():
        edits.append(("connect", name, "D", resolve(register_data[register])))
    for cell in cells:
        if cell.get("map"):
            low = candidates[cell["spare"]]["group"] + "_low"
            for pin, source in sorted(cell["map"].items()):
                edits.append(("connect", cell["spare"], pin, low if source == "low" else resolve(cell["inputs"][source])))
        else:
            for pin, source in sorted(cell["inputs"].items()):
                edits.append(("connect", cell["spare"], pin, resolve(source)))
        edits.append(("connect", cell["spare"], output_pin(library, candidates[cell["spare"]]["master"]),
                      alias.get(cell["output"], cell["output"])))
    created = [net for net in new_nets if net not in alias]

    # Apply the connections to the start's netlist and free the logic left
    # without loads: its inputs go to the nearest group's tie and its output
    # is left open, so that it serves as a spare too
    netlist = start_net
    had_loads = {name for name, cell in netlist.cells.items()
                 if any(netlist.loads.get(cell["pins"].get(p)) for p in netlist.output_pins(name) if p in cell["pins"])}
    for op, cell, pin, net in edits:
        if op == "disconnect":
            netlist.cells[cell]["pins"][pin] = "<open>" + cell
        else:
            netlist.cells[cell]["pins"][pin] = net
    netlist._index()
    freed = []
    while True:
        dead = [name for name in had_loads if name in netlist.cells and name not in freed and name not in spares
                and netlist.kind(name) == "logic"
                and not any(netlist.loads.get(netlist.cells[name]["pins"].get(p)) for p in netlist.output_pins(name)
                            if p in netlist.cells[name]["pins"])]
        if not dead:
            break
        for name in dead:
            freed.append(name)
            x, y = places.get(name, (0, 0))
            group = min((g for g in {s["group"] for s in spares.values()}),
                        key=lambda g: min(math.hypot(spare_places[n][0] - x, spare_places[n][1] - y)
                                          for n in spares if n in spare_places and spares[n]["group"] == g))
            cell = netlist.cells[name]
            for pin in list(cell["pins"]):
                if library[cell["master"]]["pins"].get(pin, {}).get("direction") == "input":
                    cell["pins"][pin] = group + "_low"
                    edits.append(("connect", name, pin, group + "_low"))
                elif library[cell["master"]]["pins"].get(pin, {}).get("direction") == "output":
                    cell["pins"][pin] = "<open>" + name
                    edits.append(("disconnect", name, pin, None))
        netlist._index()
    log("start cells freed as spares: %d" % len(freed))

    # Rename each used spare flop to its register and check the result
    renames = []
    for register, name in flops.items():
        new_name = patched.registers[register]
        netlist.cells[new_name] = netlist.cells.pop(name)
        renames.append((name, new_name))
    netlist._index()
    patched_start = Level(netlist, args.clock)
    drop_spares(patched_start, {name: spare for name, spare in spares.items() if name not in flops.values()})
    check = compare(patched_start, patched, 7, args.inserted)
    if check["changed"] or check["new_registers"]:
        raise SystemExit("the patched start still differs: %s %s" % ([c[0] for c in check["changed"]][:8], check["new_registers"]))
    log("the patched start matches the patched RTL's netlist on %d new vectors" % WIDTH)

    # Write the patch: connections and renames only
    with open(args.out, "w") as out:
        out.write("# Metal-only ECO from %s and %s\n" % (os.path.basename(args.start), os.path.basename(args.patched)))
        out.write("# generated by flow/eco/metal.py\n")
        for net in created:
            out.write("eco_net %s\n" % net)
        for op, cell, pin, net in edits:
            if op == "disconnect":
                out.write("eco_disconnect {%s} %s\n" % (cell, pin))
            else:
                out.write("eco_connect {%s} %s {%s}\n" % (cell, pin, net))
        for name in freed:
            out.write("eco_freed {%s}\n" % name)
        for old, new in renames:
            out.write("eco_rename {%s} {%s}\n" % (old, new))

    summary = {
        "changed_endpoints": [c[0] for c in changed],
        "new_registers": new_registers,
        "driven_anew": {net: resolve(ref) for net, ref in drives.items()},
        "spare_flops": {register: {"spare": name, "renamed": patched.registers[register]} for register, name in flops.items()},
        "spare_gates": {cell["spare"]: {"function": cell["family"], "output": alias.get(cell["output"], cell["output"]),
                                        "distance_um": round(cell["distance"], 2)} for cell in cells if cell["spare"] in spares},
        "start_gates": {cell["spare"]: {"function": cell["family"], "output": alias.get(cell["output"], cell["output"]),
                                        "distance_um": round(cell["distance"], 2)} for cell in cells if cell["spare"] not in spares},
        "freed": sorted(freed),
        "nets_created": created,
        "connections": sum(1 for e in edits if e[0] == "connect"),
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    log("patch: %d nets driven anew, %d spare gates, %d freed start cells and %d spare flops used, %d start cells freed"
        % (len(drives), len(summary["spare_gates"]), len(summary["start_gates"]), len(flops), len(freed)))


def output_pin(library, master):
    return next(p for p, d in library[master]["pins"].items() if d["direction"] == "output")


if __name__ == "__main__":
    main()
