#!/usr/bin/env python3
# Top netlist for gate-level simulation

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\\?\w+ ?)\s*\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def pins_of(body):
    return {name.strip(): net.strip() for name, net in PIN.findall(body.strip())}


def engine_nets(text, engine, pin):
    """Nets on one output pin of an engine instance, index 0 first"""
    for master, name, body in INSTANCE.findall(text):
        if master == "doa_engine" and name.strip() == engine:
            net = pins_of(body)[pin]
            if net.startswith("{"):
                return [item.strip() for item in net.strip("{} ").split(",")][::-1]
            return [net]
    sys.exit(f"gate_netlist: no engine instance {engine}")


def break_clamp(text, engine, pin, bit):
    """Replace the AND2 gate that clamps one engine output with a buffer"""
    net = engine_nets(text, engine, pin)[bit]
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if not master.startswith("AND2"):
            continue
        pins = pins_of(body)
        inputs = [pins.get("A"), pins.get("B")]
        if net not in inputs:
            continue
        buffer = f"  BUFx2_ASAP7_75t_R {name} (\n    .Y({pins['Y']}),\n    .A({net})\n  );\n"
        print(f"gate_netlist: clamp {name.strip()} of {engine}.{pin}[{bit}] replaced by a buffer")
        return text[:match.start()] + buffer + text[match.end():]
    sys.exit(f"gate_netlist: no AND2 clamp on {engine}.{pin}[{bit}] ({net})")


def clamp_outputs(text, engine_count, pin, width):
    """Output net of the clamp gate on each bit of one engine output, past repair buffers"""
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        for pin_name, net in pins_of(body).items():
            if pin_name != "Y" and not net.startswith("{"):
                loads.setdefault(net, []).append((master, pins_of(body)))
    probes = []
    for engine in range(engine_count):
        nets = engine_nets(text, f"u_engine{engine}", pin)
        if len(nets) != width:
            sys.exit(f"gate_netlist: u_engine{engine}.{pin} has {len(nets)} bits, not {width}")
        outputs = []
        for bit, net in enumerate(nets):
            found = None
            for _ in range(8):
                gates = loads.get(net, [])
                clamps = [pins["Y"] for master, pins in gates if master.startswith("AND2")]
                buffers = [pins["Y"] for master, pins in gates if master.startswith(("BUF", "HB"))]
                if len(clamps) == 1 and not buffers:
                    found = clamps[0]
                    break
                if len(buffers) != 1 or clamps:
                    break
                net = buffers[0]
            if found is None:
                sys.exit(f"gate_netlist: no single AND2 clamp on u_engine{engine}.{pin}[{bit}]")
            outputs.append(found)
        probes.append(outputs)
    return probes


def reference(net):
    """Hierarchical name of a netlist net under the bench's dut"""
    if net.startswith("\\"):
        return f"dut.{net.strip()} "
    return f"dut.{net}"


def ungate_port(text, port, pin):
    """Drive an output port straight from one input of its gate"""
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = pins_of(body)
        if pins.get("Y") != port:
            continue
        if pin not in pins:
            sys.exit(f"gate_netlist: {master} on {port} has no pin {pin}")
        source = pins[pin]
        buffer = f"  BUFx2_ASAP7_75t_R {name} (\n    .Y({port}),\n    .A({source})\n  );\n"
        print(f"gate_netlist: {master} {name.strip()} on {port} replaced by a buffer of {source}")
        return text[:match.start()] + buffer + text[match.end():]
    sys.exit(f"gate_netlist: nothing drives {port}")


def main():
    parser = argparse.ArgumentParser(description="prepare a top netlist for gate-level simulation")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the netlist copy and its lists")
    parser.add_argument("--bench", nargs="+", default=[], help="engine models and bench sources")
    parser.add_argument("--name", default="doa_top.v", help="file name of the netlist copy")
    parser.add_argument("--break-clamp", metavar="ENGINE.PIN[BIT]",
                        help="replace this output's clamp gate with a buffer")
    parser.add_argument("--ungate", metavar="PORT:PIN", help="drive a top output from one input of its gate")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    os.makedirs(args.out, exist_ok=True)

    # Map every threshold flavour onto the kit's RVT models
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)

    # Find the clamp gates before a bad copy replaces one, so that the tap stays on its output
    probes = clamp_outputs(text, 8, "scan_out", 4)

    # Make a bad copy on request
    if args.break_clamp:
        found = re.fullmatch(r"(\w+)\.(\w+)\[(\d+)\]", args.break_clamp)
        if not found:
            sys.exit("gate_netlist: --break-clamp wants ENGINE.PIN[BIT]")
        text = break_clamp(text, found[1], found[2], int(found[3]))
    if args.ungate:
        port, _, pin = args.ungate.partition(":")
        text = ungate_port(text, port, pin)

    netlist = os.path.join(args.out, args.name)
    with open(netlist, "w") as target:
        target.write(text)

    # List the always-on sequential cells
    flops = []
    gates = []
    for master, name, body in INSTANCE.findall(text):
        if not SEQUENTIAL.match(master):
            continue
        if name.lstrip("\\").startswith("u_engine"):
            continue
        pins = pins_of(body)
        if master.startswith("ICG"):
            gates.append(name)
        elif "QN" in pins:
            flops.append((name, "QN"))
        else:
            flops.append((name, "Q"))
    cells = [(name, pin, "flop") for name, pin in flops] + [(name, "GCLK", "clock gate") for name in gates]
    with open(os.path.join(args.out, "always_on.svh"), "w") as include:
        include.write(f"localparam int ALWAYS_ON_FLOPS = {len(flops)};\n")
        include.write(f"localparam int ALWAYS_ON_GATES = {len(gates)};\n")
        include.write(f"bit state_known [{len(cells)}];\n\n")
        include.write("// Count cells that were known once and are now unknown, or that were never known\n")
        include.write("function automatic void check_state(output int lost, output int never, input bit [1:0] report);\n")
        include.write("  lost = 0;\n  never = 0;\n")
        for index, (name, pin, kind) in enumerate(cells):
            label = name.strip().lstrip("\\")
            include.write(f"  if (!$isunknown(dut.{name}.{pin})) state_known[{index}] = 1'b1; "
                          f"else if (state_known[{index}]) begin lost++; "
                          f"if (report[0]) $display(\"  unknown {kind} %s\", \"{label}\"); end "
                          f"else begin never++; if (report[1]) $display(\"  never known {kind} %s\", \"{label}\"); end\n")
        include.write("endfunction\n")
    print(f"gate_netlist: {len(flops)} always-on flops and {len(gates)} clock gates listed")

    # Tap each engine's scan outputs behind their clamp gates
    with open(os.path.join(args.out, "clamp_probe.svh"), "w") as include:
        include.write("logic [3:0] clamped_scan [8];\n")
        for engine, outputs in enumerate(probes):
            bits = ", ".join(reference(net) for net in reversed(outputs))
            include.write(f"assign clamped_scan[{engine}] = {{{bits}}};\n")
    print(f"gate_netlist: clamp gates of {sum(len(outputs) for outputs in probes)} engine scan outputs tapped")

    # Write the file list
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for model in KIT_MODELS:
            files.write(os.path.join(kit, model) + "\n")
        for path in args.bench:
            files.write(os.path.abspath(path) + "\n")
        files.write(os.path.abspath(netlist) + "\n")


if __name__ == "__main__":
    main()
