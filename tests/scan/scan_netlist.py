#!/usr/bin/env python3
# Netlists for the scan shift simulation

import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)", re.M)
PHYSICAL = re.compile(r"^[ \t]*((?:FILLER|TAPCELL|DECAP)\w*)[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.M)
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def main():
    parser = argparse.ArgumentParser(description="copy routed netlists for the scan shift simulation")
    parser.add_argument("netlists", nargs="+", help="the level under test first, then the blocks it holds")
    parser.add_argument("--out", required=True, help="folder for the copies and their file list")
    parser.add_argument("--bench", nargs="+", default=[], help="memory models and bench sources")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    copies = []
    for path in args.netlists:
        with open(path) as source:
            text = source.read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            sys.exit(f"scan_netlist: {path} holds {len(modules)} modules, not one")

        # Drop fill, tap and decap cells, which have no pins
        counts = {}
        for master in PHYSICAL.findall(text):
            counts[master] = counts.get(master, 0) + 1
        text = PHYSICAL.sub("", text)

        # Map every threshold flavour onto the kit's RVT models
        text, mapped = re.subn(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)

        copy = os.path.join(args.out, f"{modules[0]}.v")
        with open(copy, "w") as target:
            target.write(text)
        copies.append(copy)
        print(f"scan_netlist: {modules[0]} from {path}, {sum(counts.values())} fill and tap cells dropped, "
              f"{mapped} cell names mapped to RVT")

    # Write the file list
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for model in KIT_MODELS:
            files.write(os.path.join(kit, model) + "\n")
        for path in args.bench + copies:
            files.write(os.path.abspath(path) + "\n")


if __name__ == "__main__":
    main()
