#!/usr/bin/env python3
"""Top Liberty view at the port budgets"""

import argparse
import re
import sys
from pathlib import Path

from budget_wrapper import DELAY, read_ports

CHECKS = ("setup", "hold")


def fail(message):
    sys.exit(f"FAIL {message}")


class Group:
    def __init__(self, head, parent=None):
        self.head = head
        self.parent = parent
        self.items = []

    @property
    def kind(self):
        return self.head.split("(", 1)[0].strip()

    @property
    def argument(self):
        inside = self.head.split("(", 1)[1].rsplit(")", 1)[0]
        return inside.strip().strip('"')

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str) and re.match(rf"{name}\s*:", item):
                return item.split(":", 1)[1].strip().strip('"')
        return None


def parse_liberty(path):
    text = path.read_text()
    root = Group("root")
    group = root
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                fail(f"{path}: comment never closed")
            index = end + 2
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                fail(f"{path}: string never closed")
            statement.append(text[index:end + 1])
            index = end + 1
            continue
        if char in ";{}":
            words = "".join(statement).strip()
            statement = []
            if char == "{":
                child = Group(words, group)
                group.items.append(child)
                group = child
            else:
                if words:
                    group.items.append(words)
                if char == "}":
                    if group.parent is None:
                        fail(f"{path}: unbalanced '}}'")
                    group = group.parent
        else:
            statement.append(char)
        index += 1
    if group is not root or "".join(statement).strip():
        fail(f"{path}: ends inside a group")
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def write_liberty(group, depth=0):
    pad = "  " * depth
    lines = [f"{pad}{group.head} {{"]
    for item in group.items:
        if isinstance(item, Group):
            lines += write_liberty(item, depth + 1)
        elif item.startswith("/*"):
            lines.append(f"{pad}  {item}")
        else:
            lines.append(f"{pad}  {item};")
    lines.append(f"{pad}}}")
    return lines


def scalar(kind, value):
    table = Group(f"{kind}(scalar)")
    table.items.append(f'values("{value:.3f}")')
    return table


def timing(timing_type, tables):
    group = Group("timing()")
    group.items += ['related_pin : "clk"', f"timing_type : {timing_type}"]
    for kind, value in tables:
        group.items.append(scalar(kind, value))
    return group


def read_budgets(path):
    text = path.read_text()
    joined = re.sub(r"\\\n\s*", " ", text)

    # Check the units
    if not re.search(r"^set_units -time ps -capacitance fF$", text, re.M):
        fail(f"{path}: times are not in ps")

    # Find the clock, its uncertainties and the reference arrival
    clock = re.search(r"^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\w+)\}\]$", text, re.M)
    if not clock:
        fail(f"{path}: no create_clock line")
    if clock.group(1) != "clk" or clock.group(3) != "clk":
        fail(f"{path}: the clock is {clock.group(1)} on {clock.group(3)}, not clk on clk")
    margins = {}
    for check in CHECKS:
        found = re.search(rf"^set_clock_uncertainty -{check} ([0-9.]+) clk$", text, re.M)
        if not found:
            fail(f"{path}: no {check} uncertainty on clk")
        margins[check] = float(found.group(1))
    reference = re.search(r"^# reference_arrival (\S+) late (-?[0-9.]+) early (-?[0-9.]+)$", text, re.M)
    if not reference:
        fail(f"{path}: no reference_arrival line")
    middle = (float(reference.group(2)) + float(reference.group(3))) / 2

    # Collect each port's delays
    delays = {}
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        kind, value, _, side, _, port = match.groups()
        name = re.fullmatch(r"\[get_ports \{(.+)\}\]", port).group(1)
        delays.setdefault(name, {"kind": kind})
        if delays[name]["kind"] != kind:
            fail(f"{path}: {name} has both input and output delays")
        delays[name][side.lstrip("-")] = float(value)

    # Find the ports that only have a maximum delay to their first stage
    unclocked = set()
    for statement in joined.splitlines():
        if statement.startswith("set_max_delay") and "-from" in statement and "-to" not in statement:
            unclocked.update(re.findall(r"\[get_ports \{([^}]+)\}\]", statement))
    return {"period": float(clock.group(2)), "margins": margins, "middle": middle,
            "reference": reference.group(1), "delays": delays, "unclocked": unclocked}


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_names(ports):
    names = []
    for direction, width, name in ports:
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            step = 1 if high >= low else -1
            names += [(direction, f"{name}[{bit}]") for bit in range(low, high + step, step)]
        else:
            names.append((direction, name))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path, help="hand-off constraints of one mode and corner")
    parser.add_argument("--netlist", required=True, type=Path, help="hand-off netlist of the top, for its ports")
    parser.add_argument("--layout", required=True, type=Path, help="layout model of the same corner, for pin loads")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    budgets = read_budgets(arguments.sdc)
    period = budgets["period"]
    setup_margin = budgets["margins"]["setup"]
    hold_margin = budgets["margins"]["hold"]
    middle = budgets["middle"]
    print(f"{arguments.sdc.name}: period {period:g} ps, uncertainty {setup_margin:g}/{hold_margin:g} ps, "
          f"reference {budgets['reference']} at {middle:.3f} ps")

    # Take the layout model's library, pins and loads, without its arcs
    library = parse_liberty(arguments.layout)
    if library.attribute("time_unit") != "1ps":
        fail(f"{arguments.layout}: time unit is {library.attribute('time_unit')}, not 1ps")
    cells = library.groups("cell")
    if len(cells) != 1 or cells[0].argument != "doa_top":
        fail(f"{arguments.layout}: expected the one cell doa_top")
    cell = cells[0]
    pins = {}
    for holder in [cell] + cell.groups("bus"):
        for pin in holder.groups("pin"):
            pins[pin.argument] = pin

    # Give every port its arcs
    ports = bit_names(read_ports(arguments.netlist))
    counts = {"input": 0, "output": 0, "unclocked": 0}
    summary = {}
    for direction, name in ports:
        pin = pins.pop(name, None)
        if pin is None:
            fail(f"{arguments.layout}: no pin {name}")
        if pin.attribute("direction") != direction:
            fail(f"{arguments.layout}: {name} is {pin.attribute('direction')}, the netlist says {direction}")
        arcs = pin.groups("timing")
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")]
        delay = budgets["delays"].get(name)

        # Leave the clock and the asynchronous inputs without arcs
        if name == "clk" or name in budgets["unclocked"]:
            if delay:
                fail(f"{arguments.sdc}: {name} has port delays")
            counts["unclocked"] += name != "clk"
            continue
        if not delay or "max" not in delay or "min" not in delay:
            fail(f"{arguments.sdc}: {name} lacks a -max or -min port delay")

        # Require data from the reference arrival plus the budget until the
        # reference arrival plus the minimum delay. Chip timing takes the clock
        # uncertainty off at this pin, so the constraints give it back.
        if direction == "input":
            setup = period - setup_margin - (middle + delay["max"])
            hold = middle + delay["min"] - hold_margin
            pin.items.append(timing("setup_rising", [("rise_constraint", setup), ("fall_constraint", setup)]))
            pin.items.append(timing("hold_rising", [("rise_constraint", hold), ("fall_constraint", hold)]))
            counts["input"] += 1
            summary.setdefault((group_of(name), "setup / hold"), (setup, hold))
            continue

        # Drive outputs at the latest and earliest times that the budgets allow
        # One table holds one delay, so each output has two arcs from clk, and
        # setup analysis takes the later and hold the earlier. The early arc is
        # marked with min_delay_flag, and also gets an sdf_cond that is always
        # true, because OpenSTA merges two unconditional arcs between the same
        # pins. The slews stay the layout's, because a budget does not bound them.
        late = [arc for arc in arcs if arc.attribute("timing_type") == "rising_edge" and arc.attribute("sdf_cond") is None]
        if len(late) != 1:
            fail(f"{arguments.layout}: {name} has {len(late)} late clock-to-output arcs")
        slews = late[0].groups("rise_transition") + late[0].groups("fall_transition")
        if len(slews) != 2:
            fail(f"{arguments.layout}: {name} lacks its output slews")
        latest = period - setup_margin + middle - delay["max"]
        earliest = middle - delay["min"] + hold_margin
        for value, early in ((latest, False), (earliest, True)):
            arc = timing("rising_edge", [("cell_rise", value), ("cell_fall", value)])
            if early:
                arc.items[2:2] = ["min_delay_flag : true", 'sdf_cond : "1\'b1"']
            arc.items += slews
            pin.items.append(arc)
        counts["output"] += 1
        summary.setdefault((group_of(name), "latest / earliest output"), (latest, earliest))
    if pins:
        fail(f"{arguments.layout}: pins not in the netlist: {', '.join(sorted(pins))}")
    extra = set(budgets["delays"]) - {name for _, name in ports}
    if extra:
        fail(f"{arguments.sdc}: port delays on unknown ports {', '.join(sorted(extra))}")

    # Keep only the tables that the arcs use
    used = set(re.findall(r"^\s*\w+\((\w+)\) \{", "\n".join(write_liberty(cell)), re.M))
    library.items = [item for item in library.items
                     if not (isinstance(item, Group) and item.kind == "lu_table_template" and item.argument not in used)]
    cell.items = [item for item in cell.items if not (isinstance(item, str) and item.startswith("timing_model_type"))]

    # Name the library after the view's file, which names the corner and any mode but func
    library.head = f"library ({arguments.out.stem})"
    library.items = [item for item in library.items if not (isinstance(item, str) and item.startswith("comment"))]
    library.items.insert(0, f'comment : "port budgets of {arguments.sdc.name}, taken from {middle:.3f} ps"')
    note = (f"/* Budget view written by flow/handoff/budget_liberty.py from {arguments.sdc.name}, with the pin loads "
            f"and output slews of {arguments.layout.name}. Each output has a late arc for setup and an early one "
            f"for hold. The values count the SDC's clock uncertainty, so time this view with the same "
            f"uncertainty and without derating it. */")
    arguments.out.write_text(note + "\n" + "\n".join(write_liberty(library)) + "\n")
    for (group, kind), (late, early) in sorted(summary.items()):
        print(f"  {group:16} {kind:26} {late:9.3f} {early:9.3f} ps")
    print(f"budget view written to {arguments.out}: {counts['input']} inputs and {counts['output']} outputs "
          f"with arcs, {counts['unclocked']} asynchronous inputs without")
    return 0


if __name__ == "__main__":
    sys.exit(main())
