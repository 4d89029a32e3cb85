#!/usr/bin/env python3
# Spare-cell list of a level

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def fail(message):
    print(f"spare_list: FAIL, {message}")
    sys.exit(1)


def plain(name):
    # DEF escapes brackets and Verilog escapes whole names, so compare without either
    return name.replace("\\", "").strip()


def read_plan(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] != ["spare_cell"]:
                continue
            if len(words) != 4:
                fail(f"{path}: line {number}: unparsed spare_cell line")
            _, group, name, master = words
            if not name.startswith(group + "_"):
                fail(f"{path}: line {number}: {name} is not named after its group {group}")
            spares[name] = {"group": group, "function": name[len(group) + 1:], "master": master}
    if not spares:
        fail(f"{path} holds no spare_cell line")
    return spares


def read_places(path, wanted):
    places = {}
    units = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                match = PLACEMENT.match(statement.strip())
                statement = ""
                if match and plain(match.group(1)) in wanted:
                    places[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if inside or statement.strip():
        fail(f"{path} ends inside its COMPONENTS section")
    return {name: (master, x / units, y / units) for name, (master, x, y) in places.items()}


def read_connections(path, wanted):
    # Pin connections of the wanted instances, from a flat netlist with one
    # statement per instance
    connections = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not statement and (not line.strip() or line.strip() == "endmodule" or line.lstrip().startswith("//")):
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = INSTANCE.match(statement)
            statement = ""
            if match and plain(match.group(2)) in wanted:
                connections[plain(match.group(2))] = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
    if statement.strip():
        fail(f"{path} ends inside a statement")
    return connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="level in the list's messages, such as engine or top")
    parser.add_argument("--spares", required=True, help="the spare plan of eco2 (spares.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the revision that the list is of")
    parser.add_argument("--patch", help="eco3's patch.json, which names the spares that eco3 used")
    parser.add_argument("--start-netlist", help="eco2's routed netlist, to confirm the use against")
    parser.add_argument("--netlist", help="eco3's routed netlist, to confirm the use in")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    confirm = [arguments.patch, arguments.start_netlist, arguments.netlist]
    if any(confirm) and not all(confirm):
        fail("give --patch, --start-netlist and --netlist together")

    spares = read_plan(arguments.spares)
    print(f"spare_list: {arguments.level}: {len(spares)} spares in {len({s['group'] for s in spares.values()})} groups "
          f"in {arguments.spares}")

    # Take the use from eco3's patch
    use = {}
    freed = {}
    instance = {name: name for name in spares}
    if arguments.patch:
        with open(arguments.patch) as handle:
            patch = json.load(handle)
        for key in ("spare_gates", "spare_flops"):
            if key not in patch:
                fail(f"{arguments.patch} has no {key}")
        for name, gate in sorted(patch["spare_gates"].items()):
            if name not in spares:
                fail(f"{arguments.patch} uses {name}, which is not a spare of the plan")
            use[name] = f"eco3 {gate['function']} driving {plain(gate['output'])}"
        for register, flop in sorted(patch["spare_flops"].items()):
            name = flop["spare"]
            if name not in spares:
                fail(f"{arguments.patch} uses {name}, which is not a spare of the plan")
            if name in use:
                fail(f"{arguments.patch} uses {name} twice")
            instance[name] = plain(flop["renamed"])
            use[name] = f"eco3 register {register}"

        # Confirm the use in eco3's netlist: exactly the listed spares are rewired
        before = read_connections(arguments.start_netlist, set(spares))
        after = read_connections(arguments.netlist, set(instance.values()) | set(spares))
        for name in spares:
            if name not in before:
                fail(f"{name} is not in {arguments.start_netlist}")
            now = instance[name]
            if now != name and name in after:
                fail(f"{name} is renamed to {now} by {arguments.patch}, but {arguments.netlist} still holds {name}")
            if now not in after:
                fail(f"{now} is not in {arguments.netlist}")
            rewired = after[now] != before[name]
            if rewired and name not in use:
                fail(f"{name} is rewired in {arguments.netlist}, but {arguments.patch} does not list it")
            if not rewired and name in use:
                fail(f"{arguments.patch} lists {name} as used, but its pins in {arguments.netlist} are as in the start")
        print(f"spare_list: {arguments.level}: {len(use)} spares used by eco3, the same in {arguments.patch} "
              f"and {arguments.netlist}")

        # Add the start cells that eco3 freed, each tied to its group
        groups = {spare["group"] for spare in spares.values()}
        freed_pins = read_connections(arguments.netlist, set(patch.get("freed", [])))
        for name in patch.get("freed", []):
            if name not in freed_pins:
                fail(f"freed cell {name} is not in {arguments.netlist}")
            ties = {net[:-len("_low")] for net in freed_pins[name].values() if net.endswith("_low")} & groups
            if len(ties) != 1:
                fail(f"freed cell {name} is tied to the tie cells of {len(ties)} groups in {arguments.netlist}, not 1")
            freed[name] = ties.pop()
        print(f"spare_list: {arguments.level}: {len(freed)} start cells freed by eco3")

    # Place every spare from the revision's layout
    places = read_places(arguments.def_file, set(instance.values()) | set(freed))
    rows = []
    for name, spare in spares.items():
        now = instance[name]
        if now not in places:
            fail(f"{now} is not placed in {arguments.def_file}")
        master, x, y = places[now]
        if master != spare["master"]:
            fail(f"{now} is a {master} in {arguments.def_file}, the plan made it a {spare['master']}")
        rows.append((spare["group"], name, now, spare["function"], master, x, y, use.get(name, "free")))
    for name, group in freed.items():
        if name not in places:
            fail(f"freed cell {name} is not placed in {arguments.def_file}")
        master, x, y = places[name]
        rows.append((group, name, name, "freed", master, x, y, "free, freed by eco3"))

    with open(arguments.out, "w") as out:
        out.write(f"# Spare cells of the {arguments.level}, generated by flow/eco/spare_list.py\n")
        out.write("spare\tinstance\tfunction\tmaster\tgroup\tx_um\ty_um\tuse\n")
        for group, name, now, function, master, x, y, used in rows:
            out.write(f"{name}\t{now}\t{function}\t{master}\t{group}\t{x:.3f}\t{y:.3f}\t{used}\n")
    print(f"spare_list: {arguments.level}: wrote {len(rows)} spares to {arguments.out}, {len(use)} used")


if __name__ == "__main__":
    main()
