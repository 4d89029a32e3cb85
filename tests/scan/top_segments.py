#!/usr/bin/env python3
# Top scan segments of a placed layout

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?:.*?\( (-?\d+) (-?\d+) \))?", re.M)
NET = re.compile(r"^\s*- (\S+)(.*?);", re.M | re.S)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
CLAMP = re.compile(r"^AND")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUTS = {"Y", "QN", "Q", "GCLK"}


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        sys.exit(f"top_segments: no {name} section")
    return start.end(), text.index(f"END {name}", start.end())


def fail(message):
    sys.exit(f"top_segments: FAIL {message}")


def main():
    parser = argparse.ArgumentParser(description="trace the top's scan segments in a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--engine", default="u_engine7", help="last engine of the chains, whose clamped scan outputs start the segments")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--first-stage", default="first_stage", help="name part of a synchronizer's first flop")
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="also write a copy with this flop's scan input cut")
    parser.add_argument("--cut-clamp", type=int, metavar="CHAIN", help="also write a copy with this chain's clamp input cut")
    parser.add_argument("--cut-def", help="where the cut copy goes")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # Read cells and nets
    begin, end = section(text, "COMPONENTS")
    masters = {}
    places = {}
    for name, master, x, y in COMPONENT.findall(text[begin:end]):
        masters[name] = master
        if x:
            places[name] = (int(x) / units, int(y) / units)
    begin, end = section(text, "NETS")
    loads = {}
    outputs = {}
    net_spans = {}
    for match in NET.finditer(text, begin, end):
        net = match.group(1)
        net_spans[net] = match.span(2)
        for inst, pin in CONNECTION.findall(match.group(2)):
            if inst != "PIN" and pin in OUTPUTS:
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    print(f"top_segments: {len(masters)} cells and {len(net_spans)} nets in {args.def_file}")

    # Nets by the cells that read them
    nets_of = {}
    for net, connections in loads.items():
        for inst, pin in connections:
            nets_of[(inst, pin)] = net

    # Next scan flop or scan output port, through buffers and inverters
    def next_hops(net, port, depth=0):
        hops = []
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin == port:
                hops.append((None, depth))
            elif SCAN_FLOP.match(master) and pin == "SI":
                hops.append((inst, depth))
            elif depth < 16 and (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                hops.extend(next_hops(outputs.get((inst, "Y")), port, depth + 1))
        return hops

    # Clamp gates that a net reaches, through buffers and inverters
    # Placement repair may buffer an engine output ahead of its clamp.
    def clamps_on(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if CLAMP.match(master):
                found.append((inst, pin, net))
            elif depth < 16 and (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                found.extend(clamps_on(outputs.get((inst, "Y")), depth + 1))
        return found

    # Trace each segment from the last engine's clamp to its port
    orders = []
    clamp_inputs = {}
    for chain in range(args.chains):
        port = f"scan_out[{chain}]"
        engine_pin = f"scan_out[{chain}]"
        engine_net = nets_of.get((args.engine, engine_pin))
        if engine_net is None:
            fail(f"{args.engine}/{engine_pin} has no net")
        clamps = clamps_on(engine_net)
        if len(clamps) != 1:
            fail(f"{args.engine}/{engine_pin} reaches {len(clamps)} clamp gates, not one")
        clamp_inputs[chain] = clamps[0]
        net = outputs.get((clamps[0][0], "Y"))
        order = []
        repeaters = 0
        while True:
            hops = next_hops(net, port)
            if len(hops) != 1:
                found = ", ".join(hop or f"port {port}" for hop, _ in hops) or "nothing"
                where = order[-1] if order else f"the clamp of {args.engine}/{engine_pin}"
                fail(f"segment {chain} after {where} leads to {found}")
            flop, depth = hops[0]
            repeaters += depth
            if flop is None:
                break
            if flop in order:
                fail(f"segment {chain} loops at {flop}")
            order.append(flop)
            net = outputs.get((flop, "QN"))
        if not order:
            fail(f"segment {chain} holds no flop")
        if args.first_stage in order[-1]:
            fail(f"segment {chain} ends on synchronizer stage {order[-1]}")
        first = places.get(order[0], (0, 0))
        last = places.get(order[-1], (0, 0))
        print(f"top_segments: segment {chain}: {args.engine}/{engine_pin} -> clamp -> {len(order)} flops -> "
              f"{port}, {repeaters} repeaters, "
              f"first {order[0]} at ({first[0]:.1f}, {first[1]:.1f}) um, "
              f"last {order[-1]} at ({last[0]:.1f}, {last[1]:.1f}) um")
        orders.append(order)

    # Check every top flop is on one segment
    lengths = [len(order) for order in orders]
    scan_flops = [name for name, master in masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [name for name, master in masters.items() if PLAIN_FLOP.match(master)]
    on_segments = set().union(*orders)
    print(f"top_segments: {len(on_segments)} of {len(scan_flops)} scan flops on segments, "
          f"{len(plain_flops)} flops without scan")
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    missing = [name for name in scan_flops if name not in on_segments]
    if missing:
        fail(f"{len(missing)} scan flops on no segment, such as {missing[0]}")
    if max(lengths) - min(lengths) > 1:
        fail(f"segments are not balanced: {lengths}")

    # Check scan_en reaches every scan enable through buffers
    reached = set()
    depth = 0
    level = ["scan_en"]
    while level:
        depth += 1
        following = []
        for net in level:
            for inst, pin in loads.get(net, []):
                if BUFFER.match(masters.get(inst, "")) and pin == "A":
                    following.append(outputs.get((inst, "Y")))
                else:
                    reached.add((inst, pin))
        level = [net for net in following if net]
    enables = [(name, "SE") for name, master in masters.items() if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)]
    open_enables = [f"{inst}/{pin}" for inst, pin in enables if (inst, pin) not in reached]
    print(f"top_segments: scan_en reaches {len(enables) - len(open_enables)} of {len(enables)} scan and "
          f"clock gate enables, {depth - 1} buffer levels")
    if open_enables:
        fail(f"{len(open_enables)} enables not on scan_en, such as {open_enables[0]}")

    # Cut one scan input, or one clamp's input, for a bad copy
    def write_cut(net, inst, pin, what):
        connection = f"( {inst} {pin} )"
        start, stop = net_spans[net]
        body = text[start:stop]
        if body.count(connection) != 1:
            sys.exit(f"top_segments: cannot cut {inst}/{pin}")
        with open(args.cut_def, "w") as target:
            target.write(text[:start] + body.replace(connection, "") + text[stop:])
        print(f"top_segments: {pin} of {inst} ({what}) cut in {args.cut_def}")

    if args.cut:
        chain, index = (int(part) for part in args.cut.split(":"))
        flop = orders[chain][index]
        net = next(net for net, members in loads.items() if (flop, "SI") in members)
        write_cut(net, flop, "SI", f"segment {chain}, flop {index}")
    if args.cut_clamp is not None:
        inst, pin, net = clamp_inputs[args.cut_clamp]
        write_cut(net, inst, pin, f"clamp of segment {args.cut_clamp}")

    print(f"top_segments: PASS {args.chains} segments of {lengths} flops")


if __name__ == "__main__":
    main()
