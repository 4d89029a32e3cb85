# Gate netlists for the ECO

import gzip
import json
import os
import random
import re

SEQUENTIAL_KINDS = ("ff", "latch", "statetable", "clock_gating_integrated_cell")


def read_liberty(paths, cache):
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            return json.load(handle)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = bus_depth = -1
        bus = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and depth == 1:
                    cell = {"pins": {}, "sequential": False, "area": 0.0}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match and (depth == cell_depth + 1 or (depth == cell_depth + 2 and bus is not None)):
                        if match.group(1) == "bus":
                            bus = {"direction": None, "function": None}
                            pin = bus
                            bus_depth = depth
                        else:
                            pin = {"direction": bus["direction"] if bus and depth > bus_depth else None, "function": None}
                            cell["pins"][match.group(2)] = pin
                        pin_depth = depth
                    elif re.match(r"(%s)\s*\(" % "|".join(SEQUENTIAL_KINDS), stripped) and depth == cell_depth + 1:
                        cell["sequential"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            pin["function"] = match.group(1)
                    elif depth == cell_depth + 1:
                        match = re.match(r"area\s*:\s*([0-9.eE+-]+)", stripped)
                        if match:
                            cell["area"] = float(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = bus if bus is not None and depth > bus_depth else None
                if bus is not None and depth <= bus_depth:
                    bus = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if cache:
        with open(cache, "w") as handle:
            json.dump(cells, handle)
    return cells


def python_function(text):
    # Liberty: ! not, * or & and, + or | or, ^ xor, constants 0 and 1
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


class Netlist:
    """One flat module: instances, nets and ports."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.physical = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        self.name = module.group(1)
        body = module.group(3)
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                self._declare(word, statement)
            elif word == "wire":
                continue
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self._net(left), self._net(right)))
            else:
                self._instance(statement)
        self._index()

    def _declare(self, direction, statement):
        rest = statement[len(direction):].strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*", rest)
        if width:
            rest = rest[width.end():]
        for name in rest.split(","):
            name = name.strip()
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0] + "".join(text[1:].split()[1:])
        text = text.replace(" ", "")
        if text in ("1'b0", "1'h0"):
            return "<0>"
        if text in ("1'b1", "1'h1"):
            return "<1>"
        return text

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unparsed statement: %s" % statement[:120])
        master, name, pins = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                parts = [part for part in re.split(r",\s*(?![^\[]*\])", net.strip("{} \n")) if part.strip()]
                for index, part in enumerate(parts):
                    connections["%s[%d]" % (pin, len(parts) - 1 - index)] = self._net(part)
            elif net:
                connections[pin] = self._net(net)
        if not connections and master not in self.library:
            self.physical.append(name)
            return
        self.cells[name] = {"master": master, "pins": connections}

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            info = self.library.get(cell["master"])
            if info is None:
                raise KeyError("no library cell %s for %s" % (cell["master"], name))
            for pin, net in cell["pins"].items():
                direction = info["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads.setdefault(port, []).append(("<port>", port))
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append(("<assign>", left))
            self.driver[left] = ("<assign>", right)

    def kind(self, name):
        info = self.library[self.cells[name]["master"]]
        if info["sequential"]:
            return "sequential"
        outputs = [p for p, d in info["pins"].items() if d["direction"] == "output"]
        if not outputs or not any(info["pins"][p]["function"] for p in outputs):
            return "macro" if outputs else "physical"
        return "logic"

    def output_pins(self, name):
        info = self.library[self.cells[name]["master"]]
        return [p for p, d in info["pins"].items() if d["direction"] == "output"]


def register_name(instance):
    # Registers keep their RTL name up to the synthesis suffix
    return instance.split("$")[0].replace("\\", "")


def stimulus(sources, width, seed):
    # Give each register word its own density in each group of 64 vectors,
    # so that wide compares, decodes and rare conjunctions all toggle
    generator = random.Random(seed)
    words = {}
    for source in sources:
        words.setdefault(re.sub(r"\[\d+\](?=[^\[]*$)", "", source), []).append(source)
    values = {source: 0 for source in sources}
    full = (1 << 64) - 1
    for group in range(width // 64):
        for word, members in words.items():
            density = generator.randrange(8)
            for source in members:
                if density == 0:
                    bits = 0
                elif density == 7:
                    bits = full
                elif density == 1:
                    bits = generator.getrandbits(64)
                elif density <= 4:
                    bits = generator.getrandbits(64)
                    for _ in range(2 * density - 3):
                        bits &= generator.getrandbits(64)
                else:
                    bits = generator.getrandbits(64)
                    for _ in range(2 * density - 9):
                        bits |= generator.getrandbits(64)
                values[source] |= bits << (64 * group)
    return values


def simulate(netlist, sources, values, mask):
    """Values of every logic net, given the values of the sources."""
    nets = dict(values)
    nets["<0>"] = 0
    nets["<1>"] = mask
    compiled = {}
    pending = {}
    ready = []
    for name, cell in netlist.cells.items():
        if netlist.kind(name) != "logic":
            continue
        inputs = [net for pin, net in cell["pins"].items()
                  if netlist.library[cell["master"]]["pins"].get(pin, {}).get("direction") == "input"]
        pending[name] = inputs
    # Read an undriven input, or a clock from a gate, as 0
    for inputs in pending.values():
        for net in inputs:
            driver = netlist.driver.get(net)
            if net not in nets and (driver is None or (not driver[0].startswith("<") and netlist.kind(driver[0]) != "logic")):
                nets[net] = 0
    waiting = {}
    for name, inputs in pending.items():
        missing = {net for net in inputs if net not in nets}
        if missing:
            waiting[name] = missing
        else:
            ready.append(name)
    users = {}
    for name, missing in waiting.items():
        for net in missing:
            users.setdefault(net, []).append(name)
    for left, right in netlist.assigns:
        users.setdefault(right, []).append(("<assign>", left))
    assign_ready = [(left, right) for left, right in netlist.assigns if right in nets]
    while ready or assign_ready:
        produced = []
        for left, right in assign_ready:
            if left not in nets:
                nets[left] = nets[right]
                produced.append(left)
        assign_ready = []
        for name in ready:
            cell = netlist.cells[name]
            info = netlist.library[cell["master"]]
            scope = {"MASK": mask}
            for pin, data in info["pins"].items():
                if data["direction"] == "input":
                    scope[pin] = nets.get(cell["pins"].get(pin, "<0>"), 0)
            for pin, data in info["pins"].items():
                if data["direction"] != "output" or pin not in cell["pins"]:
                    continue
                key = (cell["master"], pin)
                if key not in compiled:
                    compiled[key] = compile(python_function(data["function"]), key[0], "eval")
                net = cell["pins"][pin]
                nets[net] = eval(compiled[key], {}, scope) & mask
                produced.append(net)
        ready = []
        for net in produced:
            for user in users.get(net, []):
                if isinstance(user, tuple):
                    if user[1] not in nets:
                        assign_ready.append((user[1], net))
                    continue
                missing = waiting.get(user)
                if missing is None:
                    continue
                missing.discard(net)
                if not missing:
                    del waiting[user]
                    ready.append(user)
    if waiting:
        unresolved = sorted(waiting)[:5]
        raise RuntimeError("combinational loop or undriven input at %s" % unresolved)
    return nets
