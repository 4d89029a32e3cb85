"""DEF net wiring, read as text and as shapes"""

import re

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_def(path):
    """Split a DEF into its header, sections and trailer, each as lines."""
    with open(path) as file:
        lines = file.read().split("\n")
    layout = {"lines": lines, "sections": {}}
    name = None
    start = 0
    for index, line in enumerate(lines):
        if name is None:
            match = re.match(r"(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) (\d+) ;", line)
            if match:
                name = match.group(1)
                start = index
        elif line.startswith("END " + name):
            layout["sections"][name] = (start, index)
            name = None
    if name is not None:
        raise DefError(f"{path}: section {name} has no END")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in layout["sections"]:
            raise DefError(f"{path}: no {needed} section")
    return layout


def section_lines(layout, name):
    if name not in layout["sections"]:
        return []
    start, end = layout["sections"][name]
    return layout["lines"][start + 1:end]


def entries(lines):
    """Group a section's lines into entries, each a list of lines from '-' to ';'."""
    group = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and group:
            raise DefError(f"entry not closed before: {stripped[:60]}")
        group.append(line)
        if stripped.endswith(";"):
            yield group
            group = []
    if group:
        raise DefError(f"entry not closed: {group[0].strip()[:60]}")


class Net:
    """One net entry: its name, connections and the text after them."""

    def __init__(self, lines):
        self.lines = lines
        tokens = " ".join(lines).split()
        if tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"bad entry: {' '.join(tokens[:4])}")
        self.name = tokens[1]
        index = 2
        self.connections = []
        while index < len(tokens) - 1 and tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections.append(tuple(tokens[index + 1:close]))
            index = close + 1
        self.attributes = tokens[index:-1]
        self.use = self.attribute("USE")
        self.rule = self.attribute("NONDEFAULTRULE")

    def attribute(self, key):
        tokens = self.attributes
        for index in range(len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] == key:
                return tokens[index + 2]
        return None

    @property
    def wiring(self):
        """The attribute text, which holds the routing; connections are left out."""
        return " ".join(self.attributes)

    @property
    def routed(self):
        return any(token in WIRE_TYPES for token in self.attributes)


def nets(layout, section):
    return {net.name: net for net in (Net(group) for group in entries(section_lines(layout, section)))}


class Technology:
    """Routing layers with default widths, and the layers of every via."""

    def __init__(self, lef_paths, layout=None):
        self.widths = {}
        self.order = []
        self.via_layers = {}
        for path in lef_paths:
            self.read_lef(path)
        self.rules = {}
        if layout is not None:
            self.read_def_vias(layout)
            self.read_rules(layout)

    def read_lef(self, path):
        with open(path) as file:
            text = "\n".join(line.split("#")[0] for line in file)
        text = re.sub(r'"[^"]*"', '""', text)
        layer = via = kind = None
        in_properties = False
        for statement in text.replace(";", "\n").split("\n"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif layer is None and via is None and words[0] == "LAYER":
                layer, kind = words[1], None
            elif layer is not None and words[0] == "END" and words[1:] == [layer]:
                if kind == "ROUTING":
                    self.order.append(layer)
                layer = None
            elif layer is not None and words[0] == "TYPE":
                kind = words[1]
            elif layer is not None and words[0] == "WIDTH" and kind == "ROUTING" and layer not in self.widths:
                self.widths[layer] = round(float(words[1]) * 1000)
            elif layer is None and via is None and words[0] == "VIA":
                via = words[1]
                self.via_layers[via] = []
            elif via is not None and words[0] == "END" and words[1:] == [via]:
                via = None
            elif via is not None and words[0] == "LAYER":
                self.via_layers[via].append(words[1])

    def read_def_vias(self, layout):
        for group in entries(section_lines(layout, "VIAS")):
            tokens = " ".join(group).split()
            name = tokens[1]
            found = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    found += tokens[index + 1:index + 4]
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    found.append(tokens[index + 1])
            self.via_layers[name] = found

    def read_rules(self, layout):
        for group in entries(section_lines(layout, "NONDEFAULTRULES")):
            tokens = " ".join(group).split()
            widths = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index - 1] == "+" and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = int(tokens[index + 3])
            self.rules[tokens[1]] = widths

    def routing_pair(self, via):
        if via not in self.via_layers:
            raise DefError(f"via {via} is defined in no LEF or DEF read")
        layers = [name for name in self.via_layers[via] if name in self.widths]
        if len(layers) != 2:
            raise DefError(f"via {via} has routing layers {layers}")
        return sorted(layers, key=self.order.index)

    def other_layer(self, via, layer):
        bottom, top = self.routing_pair(via)
        if layer == bottom:
            return top
        if layer == top:
            return bottom
        raise DefError(f"via {via} does not land on {layer}")

    def width(self, layer, rule):
        if rule is not None:
            if rule not in self.rules:
                raise DefError(f"no nondefault rule {rule}")
            if layer in self.rules[rule]:
                return self.rules[rule][layer]
        if layer not in self.widths:
            raise DefError(f"no routing layer {layer}")
        return self.widths[layer]


def split_paths(tokens):
    """Cut a net's attributes into wiring statements, each a list of tokens from its layer on."""
    paths = []
    index = 0
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in WIRE_TYPES:
                current = []
                paths.append((keyword, current))
                index += 2
                continue
            if keyword in ("SHAPE", "STYLE", "MASK", "WIDTH") and current is not None:
                current += [token, keyword, tokens[index + 2]]
                index += 3
                continue
            if keyword == "SHIELD":
                current = []
                paths.append(("SHIELD", current))
                index += 3
                continue
            current = None
            index += 1
            continue
        if token == "NEW" and current is not None:
            current = []
            paths.append(("NEW", current))
        elif current is not None:
            current.append(token)
        index += 1
    return [path for _, path in paths if path]


def read_point(tokens, index, last):
    """Read '( x y [ext] )' at index, with '*' taken from the last point."""
    if tokens[index] != "(":
        raise DefError(f"expected a point at {' '.join(tokens[index:index + 4])}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(values)}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y), ext, close + 1


def segment_box(start, end, width, start_ext, end_ext):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_ext, end_ext = x2, x1, end_ext, start_ext
        return (x1 - start_ext, y1 - half, x2 + end_ext, y1 + width - half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_ext, end_ext = y2, y1, end_ext, start_ext
        return (x1 - half, y1 - start_ext, x1 + width - half, y2 + end_ext)
    raise DefError(f"diagonal segment {start} {end}")


def regular_shapes(net, technology):
    """Wire boxes and vias of a regular net: [(layer, mask, box)], [(via, x, y, mask)]."""
    boxes, vias = [], []
    for path in split_paths(net.attributes):
        layer = path[0]
        rule = net.rule
        index = 1
        if index < len(path) and path[index] == "TAPER":
            rule = None
            index += 1
        elif index < len(path) and path[index] == "TAPERRULE":
            rule = path[index + 1]
            index += 2
        if index < len(path) and path[index] in ("STYLE", "VIRTUAL"):
            raise DefError(f"net {net.name}: {path[index]} wiring is not handled")
        last = last_ext = None
        mask = 0
        while index < len(path):
            token = path[index]
            if token == "(":
                point, ext, index = read_point(path, index, last)
                width = technology.width(layer, rule)
                ext = width // 2 if ext is None else ext
                if last is not None and point != last:
                    boxes.append((layer, mask, segment_box(last, point, width, last_ext, ext)))
                last, last_ext = point, ext
                mask = 0
            elif token == "MASK":
                mask = path[index + 1]
                index += 2
            elif token == "RECT":
                values = [int(value) for value in path[index + 2:index + 6]]
                boxes.append((layer, mask, (last[0] + values[0], last[1] + values[1],
                                            last[0] + values[2], last[1] + values[3])))
                mask = 0
                index += 7
            elif token in ("VIRTUAL", "STYLE"):
                raise DefError(f"net {net.name}: {token} wiring is not handled")
            else:
                via_mask = mask
                index += 1
                if index < len(path) and path[index] in ORIENTS:
                    raise DefError(f"net {net.name}: rotated via {token} is not handled")
                vias.append((token, last[0], last[1], via_mask))
                layer = technology.other_layer(token, layer)
                last_ext = technology.width(layer, rule) // 2
                mask = 0
    return boxes, vias


def special_shapes(net, technology):
    """Wire boxes and vias of a special net, whose paths end flush at their points."""
    boxes, vias = [], []
    tokens = net.attributes
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            index += 3
            mask = 0
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            first, _, index = read_point(tokens, index, None)
            second, _, index = read_point(tokens, index, None)
            boxes.append((layer, mask, (min(first[0], second[0]), min(first[1], second[1]),
                                        max(first[0], second[0]), max(first[1], second[1]))))
        elif tokens[index] == "+" and tokens[index + 1] in ("POLYGON", "VIA"):
            raise DefError(f"net {net.name}: special {tokens[index + 1]} is not handled")
        else:
            index += 1
    for path in split_paths(tokens):
        layer, width = path[0], int(path[1])
        index = 2
        last = None
        mask = 0
        while index < len(path):
            token = path[index]
            if token == "+":
                if path[index + 1] == "MASK":
                    mask = path[index + 2]
                elif path[index + 1] == "STYLE":
                    raise DefError(f"net {net.name}: special wire style is not handled")
                index += 3
            elif token == "(":
                point, ext, index = read_point(path, index, last)
                ext = 0 if ext is None else ext
                if last is not None and point != last:
                    boxes.append((layer, mask, segment_box(last, point, width, last_ext, ext)))
                last, last_ext = point, ext
            elif token == "MASK":
                mask = path[index + 1]
                index += 2
            elif token == "DO":
                raise DefError(f"net {net.name}: via arrays are not handled")
            else:
                vias.append((token, last[0], last[1], mask))
                index += 1
                if index < len(path) and path[index] in ORIENTS:
                    raise DefError(f"net {net.name}: rotated via {token} is not handled")
                layer = technology.other_layer(token, layer)
                mask = 0
    return boxes, vias
