#!/usr/bin/env python3
# Functional ECO plan from two netlists

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty, register_name, simulate, stimulus  # noqa: E402

WIDTH = 32768
FLOP = "SDFHx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
ENABLE_MUX = "AO22x1_ASAP7_75t_R"
CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")


def log(text):
    print(text, flush=True)


def read_placement(def_path):
    # Component origins and sizes from the routed DEF, in database units
    places = {}
    units = 1000
    inside = False
    with open(def_path) as handle:
        statement = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
            statement = ""
    return places, units


class Level:
    """One netlist with its sources, endpoints and clock gates by canonical key."""

    def __init__(self, netlist, clock_port):
        self.netlist = netlist
        self.clock_port = clock_port
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        self.gates = {}
        self.gate_of = {}
        cells = netlist.cells
        for name in cells:
            kind = netlist.kind(name)
            info = netlist.library[cells[name]["master"]]
            if kind == "sequential" and "GCLK" in info["pins"]:
                continue
            if kind == "sequential":
                register = register_name(name)
                self.registers[register] = name
                for pin in netlist.output_pins(name):
                    if pin in cells[name]["pins"]:
                        self.sources["reg:%s:%s" % (register, pin)] = cells[name]["pins"][pin]
                if "D" in cells[name]["pins"]:
                    self.endpoints["reg:%s:D" % register] = (name, "D")
            elif kind == "macro":
                for pin, data in info["pins"].items():
                    net = cells[name]["pins"].get(pin)
                    if net is None:
                        continue
                    if data["direction"] == "output":
                        self.sources["macro:%s:%s" % (name, pin)] = net
                    elif data["direction"] == "input" and not self._clock_net(net):
                        self.endpoints["macro:%s:%s" % (name, pin)] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources["port:%s" % port] = port
            else:
                self.endpoints["port:%s" % port] = ("<port>", port)
        self._find_gates()

    def _clock_net(self, net):
        return net == self.clock_port or net.startswith("clknet") or net in self.netlist_gclk

    @property
    def netlist_gclk(self):
        if not hasattr(self, "_gclk"):
            self._gclk = set()
            for name, cell in self.netlist.cells.items():
                if "GCLK" in cell["pins"]:
                    self._gclk.add(cell["pins"]["GCLK"])
        return self._gclk

    def clock_sinks(self, net, seen=None):
        # Registers below a clock net, through the tree's buffers and inverters
        seen = seen if seen is not None else set()
        sinks = []
        for cell, pin in self.netlist.loads.get(net, []):
            if cell in ("<port>", "<assign>") or cell in seen:
                continue
            seen.add(cell)
            master = self.netlist.cells[cell]["master"]
            if pin == "CLK" and "GCLK" not in self.netlist.cells[cell]["pins"]:
                sinks.append(cell)
            elif CLOCK_CELLS.match(master):
                for out in self.netlist.output_pins(cell):
                    sinks += self.clock_sinks(self.netlist.cells[cell]["pins"][out], seen)
        return sinks

    def _find_gates(self):
        for name, cell in self.netlist.cells.items():
            if "GCLK" not in cell["pins"]:
                continue
            registers = frozenset(register_name(sink) for sink in self.clock_sinks(cell["pins"]["GCLK"]))
            self.gates[name] = registers
            for register in registers:
                self.gate_of[register] = name

    def clock_root(self, register):
        # The clock gate above a register, or None on the free clock
        return self.gate_of.get(register)


def focused(keys, base, seed):
    # Start each group of 64 vectors from a vector where the two netlists
    # differ, and flip a few source words, so that rare conditions next to
    # the change are drawn often
    generator = random.Random(seed)
    values = {key: 0 for key in keys}
    full = (1 << 64) - 1
    for group in range(WIDTH // 64):
        lane = generator.choice(base["lanes"])
        for key in keys:
            if key in base["values"] and generator.random() < 0.75:
                bits = full if (base["values"][key] >> lane) & 1 else 0
                flips = generator.getrandbits(64) & generator.getrandbits(64) & generator.getrandbits(64)
                bits ^= flips
            else:
                bits = generator.getrandbits(64)
            values[key] |= bits << (64 * group)
    return values


def compare(frozen, patched, seed, inserted, base=None):
    # Simulate both netlists from the same source values
    keys = sorted(set(frozen.sources) | set(patched.sources))
    values = focused(keys, base, seed) if base else stimulus(keys, WIDTH, seed)
    mask = (1 << WIDTH) - 1
    frozen_values = simulate(frozen.netlist, None, {frozen.sources[k]: values[k] for k in frozen.sources}, mask)
    patched_values = simulate(patched.netlist, None, {patched.sources[k]: values[k] for k in patched.sources}, mask)
    log("simulated %d vectors" % WIDTH)

    # Index the frozen nets by value, earliest first
    by_value = {}
    register_data = {}
    source_nets = set(frozen.sources.values())
    for net, value in frozen_values.items():
        if net in frozen.netlist_gclk or net.startswith("clknet"):
            continue
        if net not in source_nets:
            by_value.setdefault(value, net)
        loads = sum(1 for cell, pin in frozen.netlist.loads.get(net, []) if pin == "D" and cell in frozen.netlist.cells
                    and frozen.netlist.kind(cell) == "sequential")
        if loads and loads > register_data.get(value, ("", 0))[1]:
            register_data[value] = (net, loads)
    # A register's own output wins; a port yields to its port buffer
    for key, net in frozen.sources.items():
        if key.startswith("port:"):
            by_value.setdefault(values[key], net)
        else:
            by_value[values[key]] = net

    # Enable of every register, all ones on the free clock
    def enables(level, level_values):
        result = {}
        for register in level.registers:
            gate = level.gate_of.get(register)
            if gate is None:
                result[register] = (None, mask)
            else:
                net = level.netlist.cells[gate]["pins"]["ENA"]
                result[register] = (gate, level_values.get(net, 0))
        return result

    frozen_enables = enables(frozen, frozen_values)
    patched_enables = enables(patched, patched_values)

    # Compare the clock gates of the frozen registers
    changed = []
    for gate, registers in sorted(frozen.gates.items()):
        if not registers:
            # A gate that clocks macros alone pairs by its instance name
            if gate not in patched.netlist.cells:
                raise SystemExit("clock gate %s clocks no register and is gone from the patched netlist" % gate)
            net = patched.netlist.cells[gate]["pins"]["ENA"]
            if patched_values.get(net) != frozen_values.get(frozen.netlist.cells[gate]["pins"]["ENA"]):
                changed.append(("gate:%s:ENA" % gate, gate, "ENA", net))
            continue
        wanted = {patched_enables[r][1] for r in registers}
        if len(wanted) != 1:
            raise SystemExit("registers of clock gate %s take different enables in the patched netlist" % gate)
        wanted = wanted.pop()
        if wanted != frozen_values.get(frozen.netlist.cells[gate]["pins"]["ENA"]):
            source = patched_enables[next(iter(registers))][0]
            if source is None:
                raise SystemExit("registers of clock gate %s lose their gate in the patched netlist" % gate)
            changed.append(("gate:%s:ENA" % gate, gate, "ENA", patched.netlist.cells[source]["pins"]["ENA"]))

    # Compare the data of every endpoint where it is taken
    new_registers = []
    for key, (cell, pin) in sorted(patched.endpoints.items()):
        net = patched.netlist.cells[cell]["pins"][pin] if cell != "<port>" else pin
        taken = mask
        if key.startswith("port:") and any(key[5:].startswith(p) for p in inserted):
            continue
        if key.startswith("reg:"):
            register = key.split(":")[1]
            if register not in frozen.registers:
                new_registers.append(register)
                continue
            taken = patched_enables[register][1]
        if key not in frozen.endpoints:
            raise SystemExit("endpoint %s is missing in the frozen netlist" % key)
        old_cell, old_pin = frozen.endpoints[key]
        old_net = frozen.netlist.cells[old_cell]["pins"][old_pin] if old_cell != "<port>" else old_pin
        wanted = patched_values.get(net, 0)
        if key.startswith("reg:") and frozen_enables[register][0] is None and patched_enables[register][0] is not None:
            # A hold multiplexer stands for the patched clock gate
            held = ~values["reg:%s:QN" % register] & mask
            wanted = (wanted & taken) | (held & ~taken & mask)
            taken = mask
        if (frozen_values.get(old_net, 0) ^ wanted) & taken:
            changed.append((key, old_cell, old_pin, net))
    for key in frozen.endpoints:
        if key.startswith("reg:") and key.split(":")[1] not in patched.registers:
            raise SystemExit("register %s of the frozen netlist is gone from the patched one" % key)

    # Pair the new registers' gates with frozen gates by their enable
    gate_by_enable = {}
    for gate in sorted(frozen.gates):
        gate_by_enable.setdefault(frozen_values.get(frozen.netlist.cells[gate]["pins"]["ENA"]), gate)
    gate_pairs = {}
    for gate in patched.gates:
        gate_pairs[gate] = gate_by_enable.get(patched_values.get(patched.netlist.cells[gate]["pins"]["ENA"]))
    log("changed endpoints: %d, new registers: %d" % (len(changed), len(new_registers)))
    for key, *_ in changed:
        log("  changed %s" % key)

    lanes = 0
    for key, cell, pin, net in changed:
        old_net = frozen.netlist.cells[cell]["pins"][pin] if cell != "<port>" else pin
        lanes |= frozen_values.get(old_net, 0) ^ patched_values.get(net, 0)
    difference = [lane for lane in range(WIDTH) if (lanes >> lane) & 1][:4096]
    return {"values": values, "mask": mask, "frozen_values": frozen_values, "patched_values": patched_values,
            "difference": difference,
            "by_value": by_value, "register_data": register_data, "changed": changed, "new_registers": new_registers, "gate_pairs": gate_pairs}


def build_plan(args, library, frozen, patched, result, changed, blacklist, places):
    patched_values, by_value = result["patched_values"], result["by_value"]
    new_registers, gate_pairs = result["new_registers"], result["gate_pairs"]

    # Copy the patched logic that no frozen net carries
    new_cells = {}
    new_nets = set()
    mapped = {}
    register_nets = {}
    for register in new_registers:
        cell = patched.registers[register]
        net = args.prefix + "q_" + re.sub(r"[^A-Za-z0-9_]", "_", register)
        register_nets[patched.netlist.cells[cell]["pins"]["QN"]] = net
        new_nets.add(net)

    def net_for(net):
        if net in mapped:
            return mapped[net]
        if net == "<0>" or net == "<1>":
            raise SystemExit("constant net in the patched cone")
        if net in register_nets:
            mapped[net] = register_nets[net]
            return mapped[net]
        value = patched_values.get(net)
        if value is not None and value in by_value and net not in blacklist:
            mapped[net] = by_value[value]
            return mapped[net]
        driver = patched.netlist.driver.get(net)
        if driver is None or driver[0].startswith("<"):
            raise SystemExit("patched net %s has no frozen match and no logic driver" % net)
        cell, pin = driver
        if patched.netlist.kind(cell) != "logic":
            raise SystemExit("patched net %s comes from %s, which the frozen netlist lacks" % (net, cell))
        name = args.prefix + "g%d" % len(new_cells)
        copy = {"master": patched.netlist.cells[cell]["master"], "pins": {}}
        new_cells[name] = copy
        info = library[copy["master"]]
        for output_pin in patched.netlist.output_pins(cell):
            output_net = patched.netlist.cells[cell]["pins"].get(output_pin)
            if output_net is None:
                continue
            output = args.prefix + "n%d" % len(new_nets)
            new_nets.add(output)
            mapped[output_net] = output
            copy["pins"][output_pin] = output
        for input_pin, input_net in patched.netlist.cells[cell]["pins"].items():
            if info["pins"][input_pin]["direction"] != "output":
                copy["pins"][input_pin] = net_for(input_net)
        if len(new_cells) > args.max_cells:
            raise SystemExit("the patch passed %d cells" % args.max_cells)
        return mapped[net]

    reconnect = []
    for key, old_cell, old_pin, net in changed:
        reconnect.append((old_cell, old_pin, net_for(net)))

    # Build the new registers as scan flops
    flops = {}
    for register in new_registers:
        cell = patched.registers[register]
        pins = patched.netlist.cells[cell]["pins"]
        # Take data from a net that already feeds registers, behind its hold buffers
        data = result["register_data"].get(patched_values.get(pins["D"]), (None,))[0] or net_for(pins["D"])
        gate = patched.gate_of.get(register)
        pair = gate_pairs.get(gate) if gate else None
        name = cell.replace("[", "\\[").replace("]", "\\]")
        flop = {"register": register, "master": FLOP, "pins": {"QN": register_nets[pins["QN"]]}, "gate": pair}
        if gate and pair is None:
            # A new enable becomes a hold multiplexer on the free clock
            enable = net_for(patched.netlist.cells[gate]["pins"]["ENA"])
            inverse = mapped.setdefault("<not>" + enable, None)
            if inverse is None:
                inverse = args.prefix + "n%d" % len(new_nets)
                new_nets.add(inverse)
                new_cells[args.prefix + "g%d" % len(new_cells)] = {"master": INVERTER, "pins": {"A": enable, "Y": inverse}}
                mapped["<not>" + enable] = inverse
            held = args.prefix + "n%d" % len(new_nets)
            new_nets.add(held)
            new_cells[args.prefix + "g%d" % len(new_cells)] = {"master": INVERTER, "pins": {"A": flop["pins"]["QN"], "Y": held}}
            selected = args.prefix + "n%d" % len(new_nets)
            new_nets.add(selected)
            new_cells[args.prefix + "g%d" % len(new_cells)] = {
                "master": ENABLE_MUX, "pins": {"A1": enable, "A2": data, "B1": inverse, "B2": held, "Y": selected}}
            data = selected
        flop["pins"]["D"] = data
        flops[name] = flop

    # Place new cells at the mean of what they connect to
    position = {}
    net_cells = {}
    for name, cell in list(new_cells.items()) + list(flops.items()):
        for pin, net in cell["pins"].items():
            net_cells.setdefault(net, []).append(name)
    frozen_loads = frozen.netlist.loads
    frozen_driver = frozen.netlist.driver

    def anchors(net):
        points = []
        cells = [c for c, _ in frozen_loads.get(net, [])]
        driver = frozen_driver.get(net)
        if driver:
            cells.append(driver[0])
        for cell in cells:
            if cell in places:
                points.append(places[cell])
        return points

    names = list(new_cells) + list(flops)
    for _ in range(20):
        for name in names:
            cell = new_cells.get(name) or flops[name]
            points = []
            for pin, net in cell["pins"].items():
                points += anchors(net)
                points += [position[other] for other in net_cells.get(net, []) if other != name and other in position]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in names:
        if name not in position:
            raise SystemExit("new cell %s connects to nothing placed" % name)

    # Hang each new flop on the clock of its neighbours
    leaves = {}
    for register, cell in frozen.registers.items():
        clock = frozen.netlist.cells[cell]["pins"].get("CLK")
        if clock and cell in places:
            leaves.setdefault(frozen.clock_root(register), []).append((places[cell], clock, cell))
    # A leaf of the free clock takes a few new sinks at most, so that its
    # arrival hardly moves
    added = {}
    for name, flop in sorted(flops.items()):
        x, y = position[name]
        candidates = leaves.get(flop["gate"]) if flop["gate"] else leaves.get(None)
        if not flop["gate"]:
            candidates = [c for c in candidates or [] if added.get(c[1], 0) < args.leaf_sinks]
        if not candidates:
            raise SystemExit("no clock leaf for %s" % name)
        place, clock, neighbour = min(candidates, key=lambda c: abs(c[0][0] - x) + abs(c[0][1] - y))
        flop["pins"]["CLK"] = clock
        added[clock] = added.get(clock, 0) + 1

    # Spread the new flops over the scan chains
    chains = trace_chains(frozen, places)
    lengths = {chain: len(members) for chain, members in chains.items()}
    inserts = []
    for name in sorted(flops, key=lambda n: (position[n][0], position[n][1])):
        chain = min(lengths, key=lambda c: (lengths[c], c))
        x, y = position[name]
        after = min(chains[chain], key=lambda c: abs(places[c][0] - x) + abs(places[c][1] - y))
        si_net = frozen.netlist.cells[after]["pins"]["SI"]
        se_net = frozen.netlist.cells[after]["pins"]["SE"]
        flops[name]["pins"]["SI"] = si_net
        flops[name]["pins"]["SE"] = se_net
        inserts.append((after, flops[name]["pins"]["QN"], chain))
        lengths[chain] += 1
        # the next flop of this chain placed here takes the new flop's output
        chains[chain] = [c for c in chains[chain]]
        frozen.netlist.cells[after]["pins"]["SI"] = flops[name]["pins"]["QN"]

    # Sweep the logic that no longer drives anything
    for name in names:
        cell = new_cells.get(name) or flops[name]
        for pin, net in cell["pins"].items():
            if library[cell["master"]]["pins"][pin]["direction"] == "input":
                frozen.netlist.loads.setdefault(net, []).append((name, pin))
    removed = sweep(frozen, reconnect)
    return names, new_cells, flops, reconnect, inserts, removed, mapped, position, lengths, new_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed netlist of the frozen level")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the frozen level")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cache", default=None)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("--leaf-sinks", type=int, default=3, help="new sinks on one clock leaf at most")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="ports that layout rewires")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    args = parser.parse_args()

    library = read_liberty(args.liberty, args.cache)
    log("library: %d cells" % len(library))
    patched = Level(Netlist(args.patched, library), args.clock)
    log("patched: %d cells, %d registers, %d clock gates" % (len(patched.netlist.cells), len(patched.registers), len(patched.gates)))
    places, units = read_placement(args.def_path)

    # Refine the plan until fresh vectors find no difference
    blacklist = set()
    extra = {}
    for round_number in range(1, 7):
        frozen = Level(Netlist(args.frozen, library), args.clock)
        if round_number == 1:
            log("frozen: %d cells, %d registers, %d clock gates" % (len(frozen.netlist.cells), len(frozen.registers), len(frozen.gates)))
        result = compare(frozen, patched, 1, args.inserted)
        changed = result["changed"]
        known = {entry[0] for entry in changed}
        changed += [entry for key, entry in sorted(extra.items()) if key not in known]
        plan = build_plan(args, library, frozen, patched, result, changed, blacklist, places)
        names, new_cells, flops, reconnect, inserts, removed, mapped, position, lengths, new_nets = plan

        # Check the patched frozen netlist against the patched RTL's netlist
        netlist = frozen.netlist
        original = set(netlist.driver)
        for name in names:
            netlist.cells[name] = new_cells.get(name) or flops[name]
        for cell, pin, net in reconnect:
            netlist.cells[cell]["pins"][pin] = net
        for cell in removed:
            del netlist.cells[cell]
        netlist._index()
        base = {"lanes": result["difference"], "values": result["values"]} if result["difference"] else None
        check = compare(Level(netlist, args.clock), patched, 100 + round_number, args.inserted, base)
        if not check["changed"] and not check["new_registers"]:
            plain = compare(Level(netlist, args.clock), patched, 200 + round_number, args.inserted)
            check["changed"] = plain["changed"]
            check["new_registers"] = plain["new_registers"]
        wrong = {p for p, f in mapped.items() if f in original and not p.startswith("<")
                 and check["patched_values"].get(p) != check["frozen_values"].get(f)}
        log("round %d: %d cells added, %d removed, %d endpoints differ, %d reused nets disagree"
            % (round_number, len(names), len(removed), len(check["changed"]) + len(check["new_registers"]), len(wrong)))
        if not check["changed"] and not check["new_registers"] and not wrong:
            break
        blacklist |= wrong
        for entry in check["changed"]:
            extra[entry[0]] = entry
    else:
        raise SystemExit("the patched layout netlist still differs from the patched RTL's netlist")
    log("the patched layout netlist matches the patched RTL's netlist on %d new vectors" % WIDTH)

    # Write the patch
    with open(args.out, "w") as out:
        out.write("# ECO patch from %s and %s\n" % (os.path.basename(args.frozen), os.path.basename(args.patched)))
        out.write("# generated by flow/eco/plan.py\n")
        for net in sorted(new_nets):
            out.write("eco_net %s\n" % net)
        for name in names:
            cell = new_cells.get(name) or flops[name]
            x, y = position[name]
            out.write("eco_cell {%s} %s %d %d\n" % (name, cell["master"], round(x), round(y)))
        for name in names:
            cell = new_cells.get(name) or flops[name]
            for pin, net in sorted(cell["pins"].items()):
                out.write("eco_connect {%s} %s {%s}\n" % (name, pin, net))
        for cell, pin, net in reconnect:
            out.write("eco_connect {%s} %s {%s}\n" % (cell, pin, net))
        for after, net, chain in inserts:
            out.write("eco_connect {%s} SI {%s}\n" % (after, net))
        for cell in removed:
            out.write("eco_remove {%s}\n" % cell)

    summary = {
        "changed_endpoints": [c[0] for c in changed],
        "new_registers": result["new_registers"],
        "cells_added": len(names),
        "flops_added": len(flops),
        "cells_removed": len(removed),
        "removed": removed,
        "chains": {c: lengths[c] for c in sorted(lengths)},
        "inserted_after": {a: ch for a, _, ch in inserts},
        "masters": count_masters([new_cells.get(n) or flops[n] for n in names]),
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    log("patch: %d cells added (%d flops), %d removed, chains %s" % (len(names), len(flops), len(removed), summary["chains"]))


def count_masters(cells):
    counts = {}
    for cell in cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    return counts


def next_scan_pin(netlist, net):
    # The next SI pin along a chain: through repair's buffers and inverters,
    # and at the top through an engine's own chain and the clamp behind it
    frontier = [(net, False)]
    seen = set()
    for _ in range(64):
        following = []
        for current, clamped in frontier:
            for cell, pin in netlist.loads.get(current, []):
                if cell in ("<port>", "<assign>") or cell in seen:
                    continue
                if pin == "SI":
                    return cell
                kind = netlist.kind(cell)
                master = netlist.cells[cell]["master"]
                outputs = netlist.output_pins(cell)
                if kind == "macro" and pin.startswith("scan_in["):
                    seen.add(cell + pin)
                    out = netlist.cells[cell]["pins"].get(pin.replace("scan_in", "scan_out"))
                    if out:
                        following.append((out, True))
                elif kind == "logic" and (CLOCK_CELLS.match(master) or clamped) and len(outputs) == 1:
                    seen.add(cell)
                    following.append((netlist.cells[cell]["pins"][outputs[0]], clamped))
        frontier = following
    return None


def trace_chains(level, places):
    # Follow each chain from its scan_in port through the SI pins
    netlist = level.netlist
    chains = {}
    for port in sorted(p for p in netlist.ports if p.startswith("scan_in")):
        members = []
        net = port
        seen = set()
        while True:
            cell = next_scan_pin(netlist, net)
            if cell is None or cell in seen:
                break
            seen.add(cell)
            if cell in places and "GCLK" not in netlist.cells[cell]["pins"]:
                members.append(cell)
            net = netlist.cells[cell]["pins"][netlist.output_pins(cell)[0]]
        chains[port] = members
    if not chains or not all(chains.values()):
        raise SystemExit("scan chains not found: %s" % {c: len(m) for c, m in chains.items()})
    return chains


def sweep(level, reconnect):
    netlist = level.netlist
    for cell, pin, _ in reconnect:
        if cell == "<port>":
            raise SystemExit("output port %s changes; ports are kept" % pin)
        old = netlist.cells[cell]["pins"][pin]
        netlist.loads[old] = [(c, p) for c, p in netlist.loads.get(old, []) if not (c == cell and p == pin)]
    removed = []
    work = [cell for cell, pin, _ in reconnect]
    candidates = set()
    for cell, pin, _ in reconnect:
        old = netlist.cells[cell]["pins"][pin]
        driver = netlist.driver.get(old)
        if driver and not driver[0].startswith("<"):
            candidates.add(driver[0])
    done = set()
    while candidates:
        cell = candidates.pop()
        if cell in done or netlist.kind(cell) != "logic":
            continue
        outputs = [netlist.cells[cell]["pins"][p] for p in netlist.output_pins(cell) if p in netlist.cells[cell]["pins"]]
        if any(netlist.loads.get(net) for net in outputs):
            continue
        done.add(cell)
        removed.append(cell)
        for pin, net in netlist.cells[cell]["pins"].items():
            if net in outputs:
                continue
            netlist.loads[net] = [(c, p) for c, p in netlist.loads.get(net, []) if c != cell]
            driver = netlist.driver.get(net)
            if driver and not driver[0].startswith("<"):
                candidates.add(driver[0])
    return sorted(removed)


if __name__ == "__main__":
    main()
