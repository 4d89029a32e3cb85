#!/usr/bin/env python3
# Spare-cell groups of a routed level

import argparse
import json
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty  # noqa: E402
from plan import Level, trace_chains  # noqa: E402

# One group: the functions that a small fix needs, all in RVT
GROUP = [
    ("inv0", "INVx1_ASAP7_75t_R"),
    ("inv1", "INVx1_ASAP7_75t_R"),
    ("buf", "BUFx2_ASAP7_75t_R"),
    ("strong", "BUFx4_ASAP7_75t_R"),
    ("nand2", "NAND2x1_ASAP7_75t_R"),
    ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("and2", "AND2x2_ASAP7_75t_R"),
    ("and3", "AND3x1_ASAP7_75t_R"),
    ("nor3", "NOR3x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"),
    ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("mux", "AO22x1_ASAP7_75t_R"),
    ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("xnor2", "XNOR2x1_ASAP7_75t_R"),
    ("delay0", "HB1xp67_ASAP7_75t_R"),
    ("delay1", "HB3xp67_ASAP7_75t_R"),
    ("flop0", "SDFHx1_ASAP7_75t_R"),
    ("flop1", "SDFHx1_ASAP7_75t_R"),
    ("tie", "TIELOx1_ASAP7_75t_R"),
    ("free_low", "TIELOx1_ASAP7_75t_R"),
    ("free_high", "TIEHIx1_ASAP7_75t_R"),
]
REGISTER = re.compile(r"^(SDF|DFF)")
FILL = re.compile(r"^(FILLER|TAPCELL)")


def fail(message):
    sys.exit(f"spares: FAIL {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    rows = []
    cells = []
    units = 1000
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if not match:
                    fail(f"unplaced or unread component: {statement[:80]}")
                cells.append((match.group(1), match.group(2), int(match.group(4)) / units, int(match.group(5)) / units))
                statement = ""
    if die is None or not rows or not cells:
        fail(f"{path}: no die area, rows or components")
    return die, rows, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, choices=["engine", "top"])
    parser.add_argument("--reach", type=float, required=True, help="distance from any register to a group, um")
    parser.add_argument("--pitch", type=float, default=0.0, help="groups along the rows at this pitch (top)")
    parser.add_argument("--macro-keepout", type=float, default=4.0, help="group centre to macro edge, um")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the scan chains")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cache", default=None)
    parser.add_argument("--hold-paths", nargs="*", default=[], help="flat timing's path reports at the fast corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, rows, cells = read_def(args.def_path)
    missing = sorted({master for _, master in GROUP if master not in sizes})
    if missing:
        fail(f"no LEF size for {missing}")
    group_width = sum(sizes[master][0] for _, master in GROUP)
    print(f"spares: {len(cells)} components, {len(rows)} rows, group of {len(GROUP)} cells, {group_width:.2f} um of row")

    # Macros and blocks, and the registers to reach
    macros = []
    registers = []
    occupied = []
    for name, master, x, y in cells:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if height > 1.0:
            macros.append((x, y, x + width, y + height))
        elif not FILL.match(master):
            occupied.append((x, y, width))
            if REGISTER.match(master):
                registers.append((x + width / 2, y + height / 2))
    if not registers:
        fail("no registers found")
    print(f"spares: {len(macros)} macros or blocks, {len(registers)} registers")

    # Free row length near each candidate centre
    row_y = sorted({row[1] for row in rows})
    pitch_y = row_y[1] - row_y[0]
    row_span = {}
    for x, y, count, step in rows:
        row_span.setdefault(round(y, 3), []).append((x, x + count * step))
    used = {}
    for x, y, width in occupied:
        used.setdefault(round(y, 3), []).append((x, x + width))

    def free_length(cx, cy, half_x, half_rows):
        total = 0.0
        for y in row_y:
            if abs(y + pitch_y / 2 - cy) > half_rows * pitch_y:
                continue
            low, high = cx - half_x, cx + half_x
            span = sum(max(0.0, min(b, high) - max(a, low)) for a, b in row_span.get(round(y, 3), []))
            taken = sum(max(0.0, min(b, high) - max(a, low)) for a, b in used.get(round(y, 3), []))
            total += span - taken
        return total

    widest = max(sizes[master][0] for _, master in GROUP)

    def wide_gaps(cx, cy, half_x, half_rows):
        # Free stretches of a row in the window that take the widest spare
        count = 0
        for y in row_y:
            if abs(y + pitch_y / 2 - cy) > half_rows * pitch_y:
                continue
            low, high = cx - half_x, cx + half_x
            edges = sorted((max(a, low), min(b, high)) for a, b in used.get(round(y, 3), []) if b > low and a < high)
            for a, b in row_span.get(round(y, 3), []):
                start = max(a, low)
                for used_low, used_high in edges + [(min(b, high), min(b, high))]:
                    if used_low - start >= widest:
                        count += int((used_low - start) // widest)
                    start = max(start, used_high)
        return count

    def macro_distance(cx, cy):
        best = math.inf
        for x0, y0, x1, y1 in macros:
            dx = max(x0 - cx, 0.0, cx - x1)
            dy = max(y0 - cy, 0.0, cy - y1)
            best = min(best, math.hypot(dx, dy))
        return best

    def usable(cx, cy):
        # Room for the group three times over in a window of 10 um by 6 rows,
        # with gaps for the flops twice over, and clear of every macro's halo
        # and the channels beside it
        if macro_distance(cx, cy) < args.macro_keepout:
            return False
        if free_length(cx, cy, 5.0, 3) < 3 * group_width:
            return False
        flops = sum(1 for _, master in GROUP if REGISTER.match(master))
        return wide_gaps(cx, cy, 5.0, 3) >= 2 * flops

    # Candidate centres on a 1 um grid over the rows
    x_low = min(r[0] for r in rows)
    x_high = max(r[0] + r[2] * r[3] for r in rows)
    y_low = row_y[0]
    y_high = row_y[-1] + pitch_y
    centres = []
    if args.pitch:
        # Evenly along the rows' middle line, as many as the pitch asks
        count = math.ceil((x_high - x_low) / args.pitch)
        step = (x_high - x_low) / count
        middle = (y_low + y_high) / 2
        for index in range(count):
            cx = x_low + step * (index + 0.5)
            found = None
            for offset in sorted(set(range(-20, 21)), key=abs):
                for dy in (0.0, -2 * pitch_y, 2 * pitch_y):
                    if usable(cx + offset, middle + dy):
                        found = (cx + offset, middle + dy)
                        break
                if found:
                    break
            if not found:
                fail(f"no room for a group near x {cx:.1f} um")
            centres.append(found)
    else:
        grid = []
        y = y_low + 1.0
        while y < y_high - 1.0:
            x = x_low + 1.0
            while x < x_high - 1.0:
                if usable(x, y):
                    grid.append((x, y))
                x += 1.0
            y += 1.0
        print(f"spares: {len(grid)} usable centres")

        # Cover every register greedily, each group reaching a little less
        # than the target so that its spread cells stay within it
        reach = args.reach - 1.0
        points = numpy.array(registers)
        candidates = numpy.array(grid)
        within = numpy.hypot(candidates[:, None, 0] - points[None, :, 0], candidates[:, None, 1] - points[None, :, 1]) <= reach
        uncovered = numpy.ones(len(registers), dtype=bool)
        while uncovered.any():
            hits = (within & uncovered).sum(axis=1)
            best = int(hits.argmax())
            if hits[best] == 0:
                fail(f"{int(uncovered.sum())} registers out of reach of any usable centre")
            centres.append(grid[best])
            uncovered &= ~within[best]

        # Drop a group whose registers all have another within the full reach
        chosen = numpy.array(centres)
        full = numpy.hypot(chosen[:, None, 0] - points[None, :, 0], chosen[:, None, 1] - points[None, :, 1]) <= args.reach
        keep = numpy.ones(len(centres), dtype=bool)
        for index in reversed(range(len(centres))):
            keep[index] = False
            if not full[keep].any(axis=0).all():
                keep[index] = True
        centres = [centre for centre, kept in zip(centres, keep) if kept]
        centres.sort(key=lambda c: (round(c[1] / 10), c[0]))

    # Distance from each register to its nearest group
    farthest = max(min(math.hypot(rx - cx, ry - cy) for cx, cy in centres) for rx, ry in registers)
    print(f"spares: {len(centres)} groups, {len(centres) * len(GROUP)} cells, farthest register {farthest:.1f} um")
    if farthest > args.reach:
        fail(f"a register is {farthest:.1f} um from its nearest group, over {args.reach} um")

    # Scan chains in order, for the splices
    library = read_liberty(args.liberty, args.cache)
    places = {name.replace("\\", ""): (x, y) for name, _, x, y in cells}
    chains = trace_chains(Level(Netlist(args.netlist, library), "clk"), places)
    print("spares: chains of %s flops" % [len(members) for _, members in sorted(chains.items())])

    # Registers at either end of the flat worst hold path of each mode
    avoided = set()
    for path in args.hold_paths:
        worst = None
        with open(path) as handle:
            blocks = handle.read().split("Startpoint:")[1:]
        for text in blocks:
            if "Path Type: min" not in text:
                continue
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
            if not slack:
                fail(f"{path}: a hold path without its slack")
            if worst is None or float(slack.group(1)) < worst[0]:
                worst = (float(slack.group(1)), text)
        if worst is None:
            fail(f"{path}: no hold path")
        registers_seen = re.findall(r"[\^v] (\S+)/(?:CLK|D|SI|SE) \(", worst[1])
        for name in registers_seen:
            engine = re.match(r"u_engine\d+/(.*)", name)
            if args.level == "engine" and engine:
                avoided.add(engine.group(1))
            elif args.level == "top" and not engine:
                avoided.add(name)
        print(f"spares: {path}: worst hold {worst[0]} ps, registers {sorted(set(registers_seen))}")

    # Write the plan
    groups = []
    with open(args.out, "w") as out:
        out.write(f"# Spare-cell groups of the {args.level}\n")
        out.write("# generated by flow/eco/spares.py\n")
        for index, (cx, cy) in enumerate(centres):
            group = f"spare_g{index:02d}"
            out.write(f"spare_group {group} {cx:.3f} {cy:.3f}\n")
            for function, master in GROUP:
                out.write(f"spare_cell {group} {group}_{function} {master}\n")
            groups.append({"group": group, "x": round(cx, 3), "y": round(cy, 3)})
        for name in sorted(avoided):
            out.write("spare_avoid {%s}\n" % name)
        for port, members in sorted(chains.items()):
            out.write("spare_chain {%s} {%s}\n" % (port, "} {".join(members)))
    summary = {"level": args.level, "groups": groups, "cells_per_group": len(GROUP),
               "functions": [f for f, _ in GROUP], "masters": dict(GROUP),
               "registers": len(registers), "chains": {port: len(members) for port, members in sorted(chains.items())}, "farthest_register_um": round(farthest, 2), "avoided": sorted(avoided), "reach_um": args.reach}
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
