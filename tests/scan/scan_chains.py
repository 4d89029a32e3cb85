#!/usr/bin/env python3
# Scan chains of a stitched netlist

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\\?\w+ ?)\s*\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |[\w\[\]]+)\s*=\s*(\\\S+ |[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|assign$)")
INVERTER = re.compile(r"^INV")
CLAMP = re.compile(r"^AND2")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    sys.exit(f"scan_chains: FAIL {message}")


def read_module(text, top):
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = text.index("\nendmodule", start.end())
    return text[start.start():end + 1]


def read_ports(module):
    """Direction and width of each port, None for a single bit"""
    ports = {}
    for direction, high, low, names in PORT.findall(module):
        for name in names.split(","):
            width = abs(int(high) - int(low)) + 1 if high else None
            ports[name.strip()] = (direction, width)
    return ports


def bits_of(net, width):
    """Nets on a bus pin, index 0 first"""
    net = net.strip()
    if net.startswith("{"):
        bits = [item.strip() for item in net.strip("{} ").split(",")][::-1]
    else:
        bits = [f"{net}[{index}]" for index in range(width)]
    if len(bits) != width or any(":" in bit for bit in bits):
        fail(f"cannot split {net[:60]} into {width} bits")
    return bits


class Level:
    """Cells and nets of one module, with its blocks' chains as single hops"""

    def __init__(self, text, top, blocks):
        module = read_module(text, top)
        self.text = text
        self.top = top
        self.ports = read_ports(module)
        self.cells = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(module):
            if master == "module":
                continue
            pins = {}
            for pin, net in PIN.findall(body.strip()):
                pin = pin.strip()
                if master in blocks:
                    direction, width = blocks[master].ports.get(pin, (None, None))
                    if direction is None:
                        fail(f"{name.strip()} connects {pin}, which {master} lacks")
                    if width:
                        for index, bit in enumerate(bits_of(net, width)):
                            pins[f"{pin}[{index}]"] = bit
                    else:
                        pins[pin] = net.strip()
                    continue
                pins[pin] = net.strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if master in blocks:
                    if blocks[master].ports[pin.split("[")[0]][0] == "output":
                        continue
                elif pin in OUTPUTS:
                    continue
                self.loads.setdefault(net, []).append((name, pin))

        # Take a net alias as a buffer
        for target, source in ASSIGN.findall(module):
            name = f"assign {target.strip()}"
            self.cells[name] = ("assign", {"A": source.strip(), "Y": target.strip()})
            self.loads.setdefault(source.strip(), []).append((name, "A"))
        self.blocks = blocks

    def output_of(self, name):
        """Output net of a single-output cell or flop, and whether it inverts"""
        master, pins = self.cells[name]
        if "QN" in pins:
            return pins["QN"], 1
        if "Q" in pins:
            return pins["Q"], 0
        return pins.get("Y"), 1 if INVERTER.match(master) else 0

    def next_hops(self, net, port, depth=0):
        """Next scan flop, block chain or the scan output, through buffers, inverters and clamps"""
        hops = []
        if net == port:
            hops.append(("port", None, 0, 0))
        for name, pin in self.loads.get(net, []):
            master = self.cells[name][0]
            if master in self.blocks:
                found = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if found:
                    hops.append(("block", name, int(found[1]), 0))
            elif SCAN_FLOP.match(master) and pin == "SI":
                hops.append(("flop", name, None, 0))
            elif depth < 16 and (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output, flip = self.output_of(name)
                for kind, hop, chain, parity in self.next_hops(output, port, depth + 1):
                    hops.append((kind, hop, chain, parity ^ flip))
            elif depth < 16 and self.blocks and CLAMP.match(master) and pin in ("A", "B"):
                hops.extend(self.next_hops(self.cells[name][1]["Y"], port, depth + 1))
        return hops

    def trace(self, chain):
        """Walk one chain from scan_in to scan_out"""
        port_out = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        route = []
        visited = set()
        flops = []
        length = 0
        parity = 0
        while True:
            hops = self.next_hops(net, port_out)
            if len(hops) != 1:
                found = ", ".join(f"{kind} {(hop or port_out).strip()}" for kind, hop, _, _ in hops) or "nothing"
                where = route[-1][1].strip() if route else f"scan_in[{chain}]"
                fail(f"chain {chain} after {where} leads to {found}")
            kind, name, block_chain, flip = hops[0]
            parity ^= flip
            if kind == "port":
                break
            if (name, block_chain) in visited:
                fail(f"chain {chain} loops at {name.strip()}")
            visited.add((name, block_chain))
            route.append((kind, name, block_chain))
            if kind == "flop":
                flops.append(name)
                net, flip = self.output_of(name)
                length += 1
            else:
                master, pins = self.cells[name]
                block_length, block_parity = self.blocks[master].chains[block_chain]
                net = pins[f"scan_out[{block_chain}]"]
                flip = block_parity
                length += block_length
            parity ^= flip
        return length, parity, route, flops

    def trace_all(self, count):
        self.chains = []
        self.routes = []
        self.flops = []
        for chain in range(count):
            length, parity, route, flops = self.trace(chain)
            self.chains.append((length, parity))
            self.routes.append(route)
            self.flops.append(flops)
            print(f"scan_chains: {self.top} chain {chain} has {length} flops, "
                  f"{'inverting' if parity else 'not inverting'}: {describe(route, self)}")

        # Check every flop and block chain is on exactly one chain
        on_chains = sum(len(flops) for flops in self.flops)
        scan_flops = sum(1 for master, _ in self.cells.values() if SCAN_FLOP.match(master))
        plain_flops = sum(1 for master, _ in self.cells.values() if PLAIN_FLOP.match(master))
        print(f"scan_chains: {self.top} has {on_chains} of {scan_flops} scan flops on chains, "
              f"{plain_flops} flops without scan")
        if on_chains != scan_flops or plain_flops:
            fail(f"some flops of {self.top} are not on a chain")
        block_chains = [(name, chain) for route in self.routes for kind, name, chain in route if kind == "block"]
        expected = [(name, chain) for name, (master, _) in self.cells.items() if master in self.blocks
                    for chain in range(len(self.blocks[master].chains))]
        if sorted(block_chains) != sorted(expected):
            missing = set(expected) - set(block_chains)
            fail(f"{len(block_chains)} block chains on the top chains, {len(expected)} expected, "
                 f"missing {sorted(missing)[:4]}")
        if expected:
            print(f"scan_chains: {self.top} chains pass through all {len(expected)} block chains once")


def describe(route, level):
    """Short route of a chain, block chains by name and runs of flops by count"""
    parts = []
    run = 0
    for kind, name, chain in route:
        if kind == "flop":
            run += 1
            continue
        if run:
            parts.append(f"{run} flops")
            run = 0
        length = level.blocks[level.cells[name][0]].chains[chain][0]
        parts.append(f"{name.strip()} chain {chain} ({length})")
    if run:
        parts.append(f"{run} flops")
    return " -> ".join(parts) or "empty"


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="doa_engine")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--engine", metavar="NETLIST", help="netlist of the doa_engine blocks in the top")
    parser.add_argument("--out", required=True, help="include file with each chain's length and polarity")
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="also write a copy with this flop's scan input tied low")
    parser.add_argument("--cut-netlist", help="where the cut copy goes")
    args = parser.parse_args()

    # Trace the blocks first
    blocks = {}
    if args.engine:
        with open(args.engine) as source:
            engine = Level(source.read(), "doa_engine", {})
        engine.trace_all(args.chains)
        blocks["doa_engine"] = engine

    with open(args.netlist) as source:
        level = Level(source.read(), args.top, blocks)
    level.trace_all(args.chains)
    lengths = [length for length, _ in level.chains]
    inversions = [parity for _, parity in level.chains]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as include:
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(bit) for bit in inversions)}}};\n")
    print(f"scan_chains: PASS {args.chains} chains of {lengths} flops")

    # Tie one scan input low for a bad copy
    if args.cut:
        chain, index = (int(part) for part in args.cut.split(":"))
        if not 0 <= chain < args.chains or not 0 <= index < len(level.flops[chain]):
            fail(f"no flop {index} of {level.top} on chain {chain} to cut")
        name = level.flops[chain][index]
        master, pins = level.cells[name]
        pattern = re.compile(rf"(^\s*{re.escape(master)}\s+{re.escape(name)}\s*\([^;]*?\.SI\()([^)]*)(\))", re.M)
        cut, count = pattern.subn(r"\g<1>1'b0\g<3>", level.text, count=1)
        if count != 1:
            fail(f"cannot cut {name.strip()}")
        with open(args.cut_netlist, "w") as target:
            target.write(cut)
        print(f"scan_chains: SI of {name.strip()} (chain {chain}, {level.top} flop {index}, "
              f"net {pins['SI']}) tied low in {args.cut_netlist}")


if __name__ == "__main__":
    main()
