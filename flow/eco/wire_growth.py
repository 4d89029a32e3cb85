#!/usr/bin/env python3
# Wire growth of an ECO revision

import argparse
import collections
import hashlib
import os
import re
import shlex
import sys

ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_WORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "SHIELDNET", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
             "WEIGHT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COUNTED = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS",
           "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
CLASSES = ("new", "removed", "pins changed", "same pins, rerouted", "unchanged")
TOP_NETS = 20


class ParseError(Exception):
    pass


def fail(text):
    raise SystemExit("wire_growth: FAIL, " + text)


def read_lef(path):
    # Collect the routing layers in order, their default widths and each via's layers
    layers, widths, vias = [], {}, {}
    block = None
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, kind = words[0], words[0]
                elif words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block, kind = words[1], words[0]
                    if kind == "VIA":
                        vias[block] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block:
                block = None
                continue
            if kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and block not in layers:
                layers.append(block)
            elif kind == "LAYER" and words[0] == "WIDTH" and words[2:] == [";"] and block not in widths:
                widths[block] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                vias[block].append(words[1])
    if not layers:
        fail("%s holds no routing layer" % path)
    missing = [layer for layer in layers if layer not in widths]
    if missing:
        fail("%s gives no width for %s" % (path, ", ".join(missing)))
    return layers, widths, vias


class Design:
    def __init__(self, path, lef):
        self.path = path
        self.layers, self.lef_widths, lef_vias = lef
        self.units = None
        self.name = None
        self.rules = {}
        self.places = {}
        self.nets = {}
        self.special = hashlib.sha256()
        self.sections = set()
        self.via_layers = {name: self.ends(own, "LEF via " + name) for name, own in lef_vias.items()}

    def ends(self, names, what):
        own = sorted((self.layers.index(name) for name in names if name in self.layers))
        if not own:
            raise ParseError("%s has no routing layer" % what)
        return self.layers[own[0]], self.layers[own[-1]]

    def default_width(self, layer):
        return int(round(self.lef_widths[layer] * self.units))


def statements(handle, first_number):
    # Yield each statement of a section with the number of its first line
    number = first_number
    text = []
    start = None
    for line in handle:
        number += 1
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise ParseError("line %d: a statement from line %d has no closing ';'" % (number, start))
            yield number, None, stripped
            return
        if not stripped:
            continue
        if not text:
            if not stripped.startswith("- "):
                raise ParseError("line %d: a statement must begin with '-': %s" % (number, stripped[:80]))
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text), None
            text = []
    raise ParseError("the file ends inside a section")


def read_def(path, lef):
    print("wire_growth: reading %s" % path, flush=True)
    design = Design(path, lef)
    ended = False
    number = 0
    with open(path) as handle:
        while True:
            line = handle.readline()
            if not line:
                break
            number += 1
            words = line.split()
            if not words:
                continue
            if ended:
                raise ParseError("line %d: text after END DESIGN" % number)
            if words[:2] == ["END", "DESIGN"]:
                ended = True
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = int(words[3])
                continue
            if words[0] == "DESIGN":
                design.name = words[1]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                for line in handle:
                    number += 1
                    if line.split()[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        break
                continue
            if words[0] in COUNTED and len(words) == 3 and words[2] == ";":
                number = read_section(design, handle, number, words[0], int(words[1]))
                continue
            if words[-1] != ";" or not re.match(r"[A-Z]+$", words[0]):
                raise ParseError("line %d: unknown line: %s" % (number, line.strip()[:80]))
    if not ended:
        raise ParseError("the file ends before END DESIGN")
    if design.units is None:
        raise ParseError("no UNITS DISTANCE MICRONS statement")
    if "NETS" not in design.sections:
        raise ParseError("no NETS section")
    routed = sum(1 for net in design.nets.values() if net.routed)
    print("wire_growth: %s: %d components, %d nets, %d of them routed" % (design.name, len(design.places),
                                                                          len(design.nets), routed), flush=True)
    return design


def read_section(design, handle, number, section, declared):
    if section in design.sections:
        raise ParseError("line %d: a second %s section" % (number, section))
    design.sections.add(section)
    if section in ("NETS", "COMPONENTS") and design.units is None:
        raise ParseError("line %d: %s comes before UNITS" % (number, section))
    count = 0
    for start, text, end in statements(handle, number):
        if end is not None:
            if end.split()[:2] != ["END", section]:
                raise ParseError("line %d: %s closes a %s section" % (start, end, section))
            if count != declared:
                raise ParseError("the %s section declares %d statements and holds %d" % (section, declared, count))
            return start
        count += 1
        try:
            if section == "VIAS":
                read_via(design, text)
            elif section == "NONDEFAULTRULES":
                read_rule(design, text)
            elif section == "COMPONENTS":
                read_component(design, text)
            elif section == "PINS":
                read_pin(design, text)
            elif section == "SPECIALNETS":
                # Compare the supply wiring alone, since every added or removed cell changes the connections
                head, _, wiring = text.partition(" + ")
                design.special.update((head.split()[1] + " " + wiring).encode())
            elif section == "NETS":
                net = read_net(design, text.split())
                if net.name in design.nets:
                    raise ParseError("net %s appears twice" % net.name)
                design.nets[net.name] = net
        except ParseError as error:
            raise ParseError("line %d: %s" % (start, error)) from None
        except (ValueError, IndexError):
            raise ParseError("line %d: cannot read %s statement: %s" % (start, section, text[:100])) from None
    raise ParseError("the file ends inside %s" % section)


def read_via(design, text):
    words = text.split()
    name = words[1]
    if "LAYERS" in words:
        at = words.index("LAYERS")
        own = words[at + 1:at + 4]
    else:
        own = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
    design.via_layers[name] = design.ends(own, "via " + name)


def read_rule(design, text):
    words = text.split()
    widths = {}
    for at, word in enumerate(words):
        if word == "LAYER" and words[at + 2] == "WIDTH":
            widths[words[at + 1]] = int(words[at + 3])
    design.rules[words[1]] = widths


def read_component(design, text):
    match = re.match(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    if match:
        design.places[match[1]] = (int(match[2]), int(match[3]))
    elif "UNPLACED" in text.split():
        design.places[text.split()[1]] = None
    else:
        raise ParseError("cannot read component: %s" % text[:100])


def read_pin(design, text):
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    design.places[("PIN", text.split()[1])] = (int(match[1]), int(match[2])) if match else None


Net = collections.namedtuple("Net", "name use pins box lengths vias wiring routed")


def read_net(design, words):
    name = words[1]
    at = 2
    pins = set()
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        if close - at < 3:
            raise ParseError("net %s has a pin without a name" % name)
        pins.add((words[at + 1], words[at + 2]))
        at = close + 1

    rule = None
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
        if rule not in design.rules:
            raise ParseError("net %s takes rule %s, which NONDEFAULTRULES lacks" % (name, rule))

    use = "SIGNAL"
    wiring = Wiring(design, name, rule)
    while at < len(words):
        if words[at] == ";" and at == len(words) - 1:
            break
        if words[at] != "+" or at + 1 >= len(words):
            raise ParseError("net %s: unparsed word %s" % (name, words[at]))
        key = words[at + 1]
        if key in ROUTE_WORDS:
            at = wiring.read(words, at + 2)
        elif key in NET_WORDS:
            if key == "USE":
                use = words[at + 2]
            at += 3
        elif key == "FIXEDBUMP":
            at += 2
        elif key == "PROPERTY":
            at += 2
            while at < len(words) and words[at] not in ("+", ";"):
                at += 1
        else:
            raise ParseError("net %s has + %s, which this script does not read" % (name, key))

    return Net(name, use, frozenset(pins), pin_box(design, name, pins), dict(wiring.lengths), wiring.vias,
               wiring.digest(), wiring.drawn)


def pin_box(design, name, pins):
    # Half perimeter of the box around the pins' cells, taken at each cell's origin
    points = []
    for cell, pin in pins:
        if cell == "*":
            continue
        key = ("PIN", pin) if cell == "PIN" else cell
        if key not in design.places:
            raise ParseError("net %s names %s, which %s lacks" % (name, cell if cell != "PIN" else "pin " + pin,
                                                                  "PINS" if cell == "PIN" else "COMPONENTS"))
        if design.places[key] is not None:
            points.append(design.places[key])
    if len(points) < 2:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Wiring:
    def __init__(self, design, net, rule):
        self.design = design
        self.net = net
        self.rule = rule
        self.lengths = collections.Counter()
        self.vias = 0
        self.tracks = collections.defaultdict(list)
        self.shapes = collections.defaultdict(list)
        self.drawn = False

    def width(self, layer, rule):
        if rule is not None and layer in self.design.rules[rule]:
            return self.design.rules[rule][layer]
        return self.design.default_width(layer)

    def point(self, words, at, last):
        close = words.index(")", at)
        values = words[at + 1:close]
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise ParseError("net %s: bad point %s" % (self.net, " ".join(words[at:close + 1])))
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y), extension, close + 1

    def unparsed(self, words, at):
        return ParseError("unparsed routing statement in net %s at '%s': %s" % (
            self.net, words[at], " ".join(words[max(0, at - 6):at + 4])))

    def read(self, words, at):
        # Read paths from the layer after ROUTED until the next net option
        design = self.design
        while True:
            layer = words[at]
            if layer not in design.layers:
                raise self.unparsed(words, at)
            at += 1
            rule = self.rule
            width = None
            if words[at].isdigit():
                width = int(words[at])
                at += 1
            while True:
                if words[at] == "TAPER":
                    rule = None
                    at += 1
                elif words[at] == "TAPERRULE":
                    rule = words[at + 1]
                    if rule not in design.rules:
                        raise ParseError("net %s tapers to rule %s, which NONDEFAULTRULES lacks" % (self.net, rule))
                    at += 2
                elif words[at] == "STYLE" or words[at] == "MASK":
                    at += 2
                elif words[at] == "+" and words[at + 1] in ("SHAPE", "MASK"):
                    at += 3
                else:
                    break
            if width is None:
                width = self.width(layer, rule)
            last = None
            while True:
                word = words[at]
                if word == "(":
                    point, extension, at = self.point(words, at, last)
                    if last is not None:
                        self.segment(layer, width, last, point)
                    if extension is not None:
                        self.shapes[layer].append(("extension", point, extension))
                    last = point
                elif word == "VIRTUAL":
                    last, _, at = self.point(words, at + 1, last)
                elif word == "RECT":
                    if last is None or words[at + 1] != "(" or words[at + 6] != ")":
                        raise self.unparsed(words, at)
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
                    x, y = last
                    self.shapes[layer].append(("patch", min(x + dx1, x + dx2), min(y + dy1, y + dy2),
                                               max(x + dx1, x + dx2), max(y + dy1, y + dy2)))
                    self.drawn = True
                    at += 7
                elif word == "MASK":
                    at += 2
                elif word == "NEW":
                    at += 1
                    break
                elif word in ("+", ";"):
                    return at
                elif word in design.via_layers:
                    if last is None:
                        raise ParseError("net %s: via %s has no point" % (self.net, word))
                    at += 1
                    orient = "N"
                    if words[at] in ORIENTS:
                        orient = words[at]
                        at += 1
                    bottom, top = design.via_layers[word]
                    self.shapes[bottom].append(("via", word, last, orient))
                    self.shapes[top].append(("via", word, last, orient))
                    self.vias += 1
                    self.drawn = True
                    if layer not in (bottom, top):
                        raise ParseError("net %s: via %s does not reach %s" % (self.net, word, layer))
                    layer = top if layer == bottom else bottom
                    width = self.width(layer, rule)
                else:
                    raise self.unparsed(words, at)

    def segment(self, layer, width, start, end):
        if start[0] != end[0] and start[1] != end[1]:
            raise ParseError("net %s: diagonal wire on %s from %s to %s" % (self.net, layer, start, end))
        if start == end:
            return
        self.drawn = True
        if start[1] == end[1]:
            self.tracks[(layer, width, "x", start[1])].append(sorted((start[0], end[0])))
        else:
            self.tracks[(layer, width, "y", start[0])].append(sorted((start[1], end[1])))
        self.lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])

    def digest(self):
        # Join pieces of one track so that a wire split at another point still compares equal
        items = collections.defaultdict(list)
        for layer, shapes in self.shapes.items():
            items[layer] += shapes
        for (layer, *track), pieces in self.tracks.items():
            pieces.sort()
            low, high = pieces[0]
            for start, end in pieces[1:]:
                if start <= high:
                    high = max(high, end)
                else:
                    items[layer].append(("wire", *track, low, high))
                    low, high = start, end
            items[layer].append(("wire", *track, low, high))
        return {layer: hashlib.blake2b(repr(sorted(own)).encode(), digest_size=16).digest()
                for layer, own in items.items()}


def classify(start, revision):
    rows = []
    for name in sorted(start.nets.keys() | revision.nets.keys()):
        before = start.nets.get(name)
        after = revision.nets.get(name)
        if before is None:
            kind = "new"
        elif after is None:
            kind = "removed"
        elif before.pins != after.pins:
            kind = "pins changed"
        elif before.wiring != after.wiring:
            kind = "same pins, rerouted"
        else:
            kind = "unchanged"
        rows.append((name, kind, before, after))
    return rows


def length(net, layer=None):
    if net is None:
        return 0
    if layer is None:
        return sum(net.lengths.values())
    return net.lengths.get(layer, 0)


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        for cell in row[1:]:
            lines.append("     - " + cell if cell else "     -")
    lines.append("")
    return lines


def level_tables(run, level, start, revision):
    rows = classify(start, revision)
    if start.units != revision.units:
        fail("%s and %s have different units" % (start.path, revision.path))
    micron = float(start.units)
    used = {layer for design in (start, revision) for net in design.nets.values() for layer in net.wiring}
    layers = [layer for layer in start.layers if layer in used]

    # Sum each class
    totals = {kind: collections.Counter() for kind in CLASSES}
    for name, kind, before, after in rows:
        total = totals[kind]
        total["nets"] += 1
        if any(net is not None and net.use == "CLOCK" for net in (before, after)):
            total["clock"] += 1
            total["clock change"] += length(after) - length(before)
        total["before"] += length(before)
        total["after"] += length(after)
        total["box"] += (after.box if after else 0) - (before.box if before else 0)
        total["vias"] += (after.vias if after else 0) - (before.vias if before else 0)
        for layer in layers:
            total[layer] += length(after, layer) - length(before, layer)
    growth = sum(totals[kind]["after"] - totals[kind]["before"] for kind in CLASSES)

    class_rows = []
    for kind in CLASSES + ("all",):
        if kind == "all":
            total = sum((totals[own] for own in CLASSES), collections.Counter())
        else:
            total = totals[kind]
        change = total["after"] - total["before"]
        share = "%.1f" % (100.0 * change / growth) if growth else ""
        class_rows.append([kind, "%d" % total["nets"], "%d" % total["clock"],
                           "%+.1f" % (total["clock change"] / micron),
                           "%.1f" % (total["before"] / micron), "%.1f" % (total["after"] / micron),
                           "%+.1f" % (change / micron), share, "%+.1f" % (total["box"] / micron),
                           "%+d" % total["vias"]])

    # Count the start nets whose wires, vias or patches changed on each layer
    rewired = collections.Counter()
    for name, kind, before, after in rows:
        if kind in CLASSES[2:4]:
            for layer in layers:
                if before.wiring.get(layer) != after.wiring.get(layer):
                    rewired[(layer, kind)] += 1
            rewired[("all", kind)] += before.wiring != after.wiring

    layer_rows = []
    for layer in layers + ["all"]:
        own = layers if layer == "all" else [layer]
        before = sum(length(net, one) for net in start.nets.values() for one in own)
        after = sum(length(net, one) for net in revision.nets.values() for one in own)
        parts = ["%+.1f" % (sum(totals[kind][one] for one in own) / micron) for kind in CLASSES[:4]]
        layer_rows.append([layer, "%.1f" % (before / micron), "%.1f" % (after / micron),
                           "%+.1f" % ((after - before) / micron)] + parts +
                          ["%d" % rewired[(layer, kind)] for kind in CLASSES[2:4]])

    grown = sorted(rows, key=lambda row: (-(length(row[3]) - length(row[2])), row[0]))[:TOP_NETS]
    net_rows = []
    for name, kind, before, after in grown:
        changes = {layer: length(after, layer) - length(before, layer) for layer in layers}
        most = max(layers, key=lambda layer: changes[layer])
        use = " (clock)" if any(net is not None and net.use == "CLOCK" for net in (before, after)) else ""
        net_rows.append(["``%s``" % name.replace("\\", ""), kind + use,
                         "%d / %d" % (len(before.pins) if before else 0, len(after.pins) if after else 0),
                         "%.1f" % (length(before) / micron), "%.1f" % (length(after) / micron),
                         "%+.1f" % ((length(after) - length(before)) / micron), most])

    lines = list_table("Run %s, %s: wire length by class of net (um)" % (run, level),
                       ["class", "nets", "clock nets", "clock change", "before", "after", "change",
                        "share of change (%)", "pin box change", "vias change"], class_rows)
    lines += list_table("Run %s, %s: wire length by layer (um)" % (run, level),
                        ["layer", "before", "after", "change"] + ["change, %s" % kind for kind in CLASSES[:4]] +
                        ["start nets rewired, %s" % kind for kind in CLASSES[2:4]],
                        layer_rows)
    lines += list_table("Run %s, %s: the %d nets that grew most (um)" % (run, level, TOP_NETS),
                        ["net", "class", "pins before / after", "before", "after", "change", "most on"], net_rows)

    # Report what the run record quotes
    changed = sum(1 for name, kind, before, after in rows if kind != "unchanged" and (
        (before is not None and before.routed) or (after is not None and after.routed)))
    touched = sum(totals[kind]["nets"] for kind in CLASSES[:3])
    special = "unchanged" if start.special.digest() == revision.special.digest() else "changed"
    print("wire_growth: %s: wire length %.3f um before, %.3f um after, change %+.3f um" % (
        level, sum(length(net) for net in start.nets.values()) / micron,
        sum(length(net) for net in revision.nets.values()) / micron, growth / micron))
    for kind, row in zip(CLASSES + ("all",), class_rows):
        print("wire_growth: %s: %-20s %6s nets %5s clock %10s um before %10s um after %9s um (%s%%)" % (
            level, kind, row[1], row[2], row[4], row[5], row[6], row[7] or "-"))
    print("wire_growth: %s: %d nets new, removed or with changed pins; %d nets with a changed wire, via or patch; "
          "supply wiring %s" % (level, touched, changed, special), flush=True)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run's number, for the tables' titles")
    parser.add_argument("--lef", required=True, help="the technology LEF, for layers, widths and vias")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "START", "REVISION"),
                        help="a level's name, its start DEF and its revision's DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    lines = [
        ".. Generated by flow/eco/wire_growth.py from run %s's DEFs (make eco-wire-growth); do not edit." % args.run,
        ".. Command: %s" % shlex.join(["python3"] + sys.argv),
        "",
    ]
    for level, start_path, revision_path in args.level:
        designs = []
        for path in (start_path, revision_path):
            if not os.path.isfile(path):
                fail("%s is missing" % path)
            try:
                designs.append(read_def(path, lef))
            except (ParseError, UnicodeDecodeError) as error:
                fail("%s: %s" % (path, error))
        lines += level_tables(args.run, level, *designs)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("wire_growth: tables of %d levels written to %s" % (len(args.level), args.out))


if __name__ == "__main__":
    main()
