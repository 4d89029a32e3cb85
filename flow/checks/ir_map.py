#!/usr/bin/env python3
"""IR drop maps"""
import argparse
import collections
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

# The specification's limit is 3% for both levels together at 1.25 times the
# heaviest load. Sign-off solves at the workload's own load, and static drop is
# linear in current, so the maps also give the drop scaled by that factor.
LOAD_FACTOR = 1.25
TOTAL_LIMIT_PCT = 3.0

VOLTAGE_COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")
MAP_WIDTH = 1000
MAP_HEIGHT = 620
MARGIN = 16
LINE = 24
BAR_WIDTH = 24

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_DATA = (222, 222, 222)
OUTLINE = (70, 70, 70)
RAMP = [(0.00, (30, 60, 150)), (0.25, (40, 150, 200)), (0.50, (90, 190, 110)),
        (0.75, (240, 200, 50)), (1.00, (210, 40, 30))]

# Glyphs of five columns by eight rows, one hex byte a row, top row first
FONT = {
    " ": "0000000000000000", ".": "00000000000c0c00", ",": "0000000000060204",
    ":": "000c0c000c0c0000", ";": "000c0c000c040800",
    "%": "1819020408130300", "(": "0204080808040200",
    ")": "0804020202040800", "-": "0000001f00000000", "+": "0004041f04040000",
    "/": "0001020408100000", "=": "00001f001f000000", "_": "0000000000001f00",
    "*": "0004150e15040000", "'": "0c04080000000000", "<": "0204081008040200",
    ">": "0804020102040800",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00",
    "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00",
    "6": "0608101e11110e00", "7": "1f01020408080800", "8": "0e11110e11110e00",
    "9": "0e11110f01020c00",
    "A": "0e1111111f111100", "B": "1e11111e11111e00", "C": "0e11101010110e00",
    "D": "1c12111111121c00", "E": "1f10101e10101f00", "F": "1f10101e10101000",
    "G": "0e11101711110f00", "H": "1111111f11111100", "I": "0e04040404040e00",
    "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00",
    "P": "1e11111e10101000", "Q": "0e11111115120d00", "R": "1e11111e14121100",
    "S": "0f10100e01011e00", "T": "1f04040404040400", "U": "1111111111110e00",
    "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00",
    "d": "01010d1311110f00", "e": "00000e111f100e00", "f": "0609081c08080800",
    "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00",
    "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00",
    "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "0000161910101000",
    "s": "00000f100e011e00", "t": "08081c0808090600", "u": "0000111111130d00",
    "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}
GLYPHS = {char: np.array([[(int(code[2 * row:2 * row + 2], 16) >> (4 - column)) & 1
                            for column in range(5)] for row in range(8)], dtype=bool)
          for char, code in FONT.items()}


def fail(message):
    raise SystemExit(f"FAIL  {message}")


# Refuse a file that is missing, empty or cut short
def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path} ends in the middle of a line, so it was cut short")
    return text.splitlines()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def is_number(text):
    try:
        return math.isfinite(float(text))
    except ValueError:
        return False


# Die, instance boxes, macro boxes, supply kinds and pins on each supply from the placement survey
def read_survey(path):
    units, die, boxes, macros, blocks, kinds, pins = None, None, {}, [], set(), {}, collections.Counter()
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if fields[0] == "block":
            units = number(fields[1], where)
            die = [number(value, where) / units for value in fields[3:7]]
        elif fields[0] == "master" and len(fields) > 2 and fields[2] == "BLOCK":
            blocks.add(fields[1])
        elif fields[0] == "instance":
            if len(fields) < 8 or units is None:
                fail(f"{where}: an instance line needs 8 fields and a block line before it")
            box = tuple(number(value, where) / units for value in fields[4:8])
            boxes[fields[1].replace("\\", "")] = box
            if fields[2] in blocks:
                macros.append(box)
            pins.update(net for net in fields[9::2] if net)
        elif fields[0] == "net":
            kinds[fields[1]] = fields[2]
    if die is None:
        fail(f"{path} has no block line with the die area")
    return die, boxes, macros, kinds, pins


# Net, supply and each load's watts from the run's solver script
# The voltage and current files carry no load, and the script is the only
# record of the power that the solver was given for each instance.
def read_script(path):
    text = "\n".join(read_lines(path))
    values = {}
    for key in ("net", "volts", "watts"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            fail(f"{path} sets no ::so::{key}")
        values[key] = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))]
    if len(values["net"]) != 1 or len(values["volts"]) != 1:
        fail(f"{path}: cannot read ::so::net or ::so::volts")
    watts = values["watts"]
    if not watts or len(watts) % 2:
        fail(f"{path}: ::so::watts is not a list of instances and watts")
    loads = {watts[index].replace("\\", ""): number(watts[index + 1], f"{path} ::so::watts") for index in range(0, len(watts), 2)}
    return values["net"][0], number(values["volts"][0], f"{path} ::so::volts"), loads


# Instance, x, y and volts of every pin that the solver reports
def read_voltages(path):
    lines = read_lines(path)
    header = [name.strip() for name in next(csv.reader(lines[:1]))]
    if missing := [name for name in VOLTAGE_COLUMNS if name not in header]:
        fail(f"{path}: the header lacks {', '.join(missing)}")
    column = {name: header.index(name) for name in VOLTAGE_COLUMNS}
    names, points = [], []
    for line_number, fields in enumerate(csv.reader(lines[1:]), 2):
        where = f"{path} line {line_number}"
        if len(fields) != len(header):
            fail(f"{where}: {len(fields)} fields where the header has {len(header)}")
        names.append(fields[column["Instance"]].strip().replace("\\", ""))
        points.append([number(fields[column[name]], where) for name in ("X location", "Y location", "Voltage")])
    if not points:
        fail(f"{path} holds a header and no data")
    return names, np.array(points)


# Count the segments and find the largest current
def read_currents(path):
    lines = read_lines(path)
    start = 0 if is_number(lines[0].rsplit(",", 1)[-1]) else 1
    if start >= len(lines):
        fail(f"{path} holds a header and no data")
    width = len(next(csv.reader(lines[start:start + 1])))
    largest = 0.0
    for line_number, fields in enumerate(csv.reader(lines[start:]), start + 1):
        where = f"{path} line {line_number}"
        if len(fields) != width or width < 2:
            fail(f"{where}: {len(fields)} fields where the first segment has {width}")
        largest = max(largest, abs(number(fields[-1], where)))
    return len(lines) - start, largest


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"{path} has no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


# Round the scale's top up to at most six steps
def nice_top(value):
    if value <= 0:
        return 1.0, 0.25
    power = 10 ** math.floor(math.log10(value))
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0):
        top = math.ceil(value / (step * power) - 1e-9) * step * power
        if top / (step * power) <= 6:
            return top, step * power
    return value, value / 4


def decimals(step):
    return next(digits for digits in range(6) if abs(round(step, digits) - step) < 1e-9 * step or digits == 5)


def colours(fraction):
    stops = [stop for stop, _ in RAMP]
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops, [rgb[channel] for _, rgb in RAMP]) for channel in range(3)],
                    axis=-1).astype(np.uint8)


def text_width(text, scale=2):
    return len(text) * 6 * scale


def paint(image, x, y, mask, colour):
    height, width = mask.shape
    top, left = max(y, 0), max(x, 0)
    bottom, right = min(y + height, image.shape[0]), min(x + width, image.shape[1])
    if bottom > top and right > left:
        image[top:bottom, left:right][mask[top - y:bottom - y, left - x:right - x]] = colour


def draw_text(image, x, y, text, colour=BLACK, scale=2, halo=None):
    for index, char in enumerate(text):
        if char not in GLYPHS:
            raise ValueError(f"no glyph for '{char}'")
        mask = np.kron(GLYPHS[char], np.ones((scale, scale), dtype=bool))
        left = x + index * 6 * scale
        if halo is not None:
            grown = np.zeros((mask.shape[0] + 2, mask.shape[1] + 2), dtype=bool)
            for dy in range(3):
                for dx in range(3):
                    grown[dy:dy + mask.shape[0], dx:dx + mask.shape[1]] |= mask
            paint(image, left - 1, y - 1, grown, halo)
        paint(image, left, y, mask, colour)


def frame(image, x0, y0, x1, y1, colour, thickness=1):
    image[y0:y0 + thickness, x0:x1] = colour
    image[y1 - thickness:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + thickness] = colour
    image[y0:y1, x1 - thickness:x1] = colour


# Write an RGB PNG with whichever row filter packs smaller
def write_png(path, image):
    height, width, _ = image.shape
    rows = image.reshape(height, width * 3).astype(np.int16)
    sub = rows.copy()
    sub[:, 3:] -= rows[:, :-3]
    up = rows.copy()
    up[1:] -= rows[:-1]
    packed = []
    for kind, filtered in ((1, sub), (2, up)):
        data = np.hstack([np.full((height, 1), kind, dtype=np.uint8), (filtered & 0xFF).astype(np.uint8)])
        packed.append(zlib.compress(data.tobytes(), 9))

    def chunk(tag, body):
        return struct.pack(">I", len(body)) + tag + body + struct.pack(">I", zlib.crc32(tag + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", min(packed, key=len))
                     + chunk(b"IEND", b""))


# Paint each pin's drop over its instance, keeping the largest in each pixel
# A pin whose instance the survey lacks is painted as a small square.
def rasterize(rail, boxes, die, scale, width, height):
    names, points, drops = rail["names"], rail["points"], rail["drops"]
    found = np.array([name in boxes for name in names])
    placed = np.array([boxes.get(name, (0.0, 0.0, 0.0, 0.0)) for name in names])
    pin_x, pin_y = (points[:, 0] - die[0]) * scale, (die[3] - points[:, 1]) * scale
    left = np.where(found, (placed[:, 0] - die[0]) * scale, pin_x - 1)
    right = np.where(found, (placed[:, 2] - die[0]) * scale, pin_x + 1)
    top = np.where(found, (die[3] - placed[:, 3]) * scale, pin_y - 1)
    bottom = np.where(found, (die[3] - placed[:, 1]) * scale, pin_y + 1)
    x0 = np.clip(np.floor(left).astype(int), 0, width - 1)
    y0 = np.clip(np.floor(top).astype(int), 0, height - 1)
    x1 = np.clip(np.maximum(np.ceil(right).astype(int), x0 + 1), 1, width)
    y1 = np.clip(np.maximum(np.ceil(bottom).astype(int), y0 + 1), 1, height)
    raster = np.full((height, width), -1.0)

    # Paint small boxes in groups of one shape, large ones one by one
    spans = np.stack([x1 - x0, y1 - y0], axis=1)
    small = spans[:, 0] * spans[:, 1] <= 64
    for span_x, span_y in np.unique(spans[small], axis=0):
        pick = small & (spans[:, 0] == span_x) & (spans[:, 1] == span_y)
        for dy in range(span_y):
            for dx in range(span_x):
                np.maximum.at(raster, (y0[pick] + dy, x0[pick] + dx), drops[pick])
    for index in np.flatnonzero(~small):
        window = raster[y0[index]:y1[index], x0[index]:x1[index]]
        np.maximum(window, drops[index], out=window)
    return raster, int((~found).sum())


def draw_map(rail, level, design, limit, boxes, macros, die):
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = min(MAP_WIDTH / die_width, MAP_HEIGHT / die_height)
    map_width, map_height = round(die_width * scale), round(die_height * scale)
    volts, worst = rail["volts"], rail["worst"]
    worst_mv = rail["drops"][worst] * 1e3
    worst_pct = worst_mv / (volts * 10)
    load_mw = rail["load_watts"] * 1e3
    top_mv, step_mv = nice_top(worst_mv)

    # Compose the text, which sets the width
    lines = [
        f"{level} ({design}), {rail['net']}: worst drop {worst_mv:.2f} mV, {worst_pct:.3f}% of {volts:.2f} V "
        f"(limit {limit:.2f}%), load {load_mw:.1f} mW, {load_mw / volts:.1f} mA",
        f"Drop is linear in current: at {LOAD_FACTOR:g} x load {LOAD_FACTOR * worst_mv:.2f} mV, "
        f"{LOAD_FACTOR * worst_pct:.3f}%, against {LOAD_FACTOR * limit:.2f}%, this level's share of the "
        f"{TOTAL_LIMIT_PCT:g}% limit",
    ]
    segments, largest = rail["currents"]
    footer = (f"ir/{rail['stem']}.voltage.csv: {len(rail['drops']):,} points, ir/{rail['stem']}.current.csv: "
              f"{segments:,} segments, largest {largest * 1e3:.3g} mA; die {die_width:.1f} x {die_height:.1f} um")
    step_pct = step_mv / (volts * 10)
    pct_decimals = max(0, 1 - math.floor(math.log10(step_pct)))
    labels = [f"{value:.{decimals(step_mv)}f} mV  {value / (volts * 10):.{pct_decimals}f}%"
              for value in np.arange(0, top_mv + step_mv / 2, step_mv)]
    map_x, map_y = MARGIN, MARGIN + 2 * LINE + 8
    bar_x = map_x + map_width + 30
    bar_height = max(map_height, 240)
    width = max(bar_x + BAR_WIDTH + 10 + max(map(text_width, labels)) + MARGIN,
                max(map(text_width, lines + [footer])) + 2 * MARGIN)
    height = map_y + bar_height + 16 + LINE + MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    draw_text(image, MARGIN, MARGIN, lines[0])
    draw_text(image, MARGIN, MARGIN + LINE, lines[1])
    draw_text(image, MARGIN, height - MARGIN - 16, footer)

    # Paint the drop over the die
    raster, unplaced = rasterize(rail, boxes, die, scale, map_width, map_height)
    area = image[map_y:map_y + map_height, map_x:map_x + map_width]
    area[:] = NO_DATA
    covered = raster >= 0
    area[covered] = colours(raster[covered] * 1e3 / top_mv)

    # Outline the macros and the die
    for box in macros:
        x0, x1 = (round((value - die[0]) * scale) for value in (box[0], box[2]))
        y0, y1 = (round((die[3] - value) * scale) for value in (box[3], box[1]))
        if x1 - x0 > 2 and y1 - y0 > 2:
            frame(area, max(x0, 0), max(y0, 0), min(x1, map_width), min(y1, map_height), OUTLINE)
    frame(image, map_x - 2, map_y - 2, map_x + map_width + 2, map_y + map_height + 2, BLACK, 2)

    # Mark the worst point
    x = map_x + round((rail["points"][worst, 0] - die[0]) * scale)
    y = map_y + round((die[3] - rail["points"][worst, 1]) * scale)
    rows, columns = np.ogrid[-12:13, -12:13]
    radius = np.hypot(rows, columns)
    paint(image, x - 12, y - 12, np.abs(radius - 9) <= 3, WHITE)
    paint(image, x - 12, y - 12, (np.abs(radius - 9) <= 1.5) | (((rows == 0) | (columns == 0)) & (radius <= 5)), BLACK)
    label = f"worst {worst_mv:.2f} mV"
    label_x = x + 16 if x + 16 + text_width(label) < map_x + map_width else x - 16 - text_width(label)
    label_y = y - 24 if y - 24 > map_y else y + 12
    draw_text(image, label_x, label_y, label, BLACK, halo=WHITE)

    # Draw the scale bar with the largest drop at the top
    image[map_y:map_y + bar_height, bar_x:bar_x + BAR_WIDTH] = colours(np.linspace(1.0, 0.0, bar_height))[:, None, :]
    frame(image, bar_x - 1, map_y - 1, bar_x + BAR_WIDTH + 1, map_y + bar_height + 1, BLACK)
    for index, label in enumerate(labels):
        tick = map_y + round((1 - index * step_mv / top_mv) * (bar_height - 1))
        image[tick, bar_x + BAR_WIDTH:bar_x + BAR_WIDTH + 6] = BLACK
        draw_text(image, bar_x + BAR_WIDTH + 10, tick - 8, label)
    return image, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="output folder of the level's sign-off run")
    parser.add_argument("--level", required=True, help="level in the pictures' names, such as engine or top")
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits file")
    parser.add_argument("--out", type=Path, default=Path("doc/pictures"))
    parser.add_argument("--summary", type=Path, help="also write each map's load and factor to this file")
    parser.add_argument("--append", action="store_true", help="add to the summary in place of starting it")
    arguments = parser.parse_args()

    # Find the nets
    ir_folder = arguments.run / "ir"
    if not ir_folder.is_dir():
        fail(f"{ir_folder} is missing, so the run has not reached its ir check")
    stems = {path.name.removesuffix(".voltage.csv") for path in ir_folder.glob("*.voltage.csv")}
    stems |= {path.name.removesuffix(".current.csv") for path in ir_folder.glob("*.current.csv")}
    if not stems:
        fail(f"{ir_folder} holds no voltage or current file")
    limit = read_limit(arguments.limits)
    survey = arguments.run / "placement" / "survey.tsv"
    print(f"reading {survey}")
    die, boxes, macros, kinds, pins = read_survey(survey)
    design = arguments.run.resolve().name
    print(f"{design}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(boxes):,} instances, "
          f"nets {', '.join(sorted(stems))}")

    # Expect files for every supply that an instance uses
    if missing := sorted(net for net in pins if kinds.get(net) in ("POWER", "GROUND") and net not in stems):
        fail(f"{ir_folder} has no files for {', '.join(missing)}")

    # Read every file before drawing, so that a bad one leaves no picture
    rails = []
    for stem in sorted(stems):
        print(f"{stem}: reading {stem}.tcl, {stem}.voltage.csv and {stem}.current.csv")
        net, volts, loads = read_script(ir_folder / f"{stem}.tcl")
        names, points = read_voltages(ir_folder / f"{stem}.voltage.csv")
        currents = read_currents(ir_folder / f"{stem}.current.csv")
        if kinds.get(net) not in ("POWER", "GROUND"):
            fail(f"{survey} does not list {net} as a power or ground net")
        outside = ((points[:, 0] < die[0] - 1) | (points[:, 0] > die[2] + 1)
                   | (points[:, 1] < die[1] - 1) | (points[:, 1] > die[3] + 1))
        if outside.any():
            fail(f"{stem}: {int(outside.sum())} points lie outside the die of {survey}, so the files are of different runs")

        # Catch a voltage file that was cut short at the end of a line
        if len(names) < pins[net]:
            fail(f"{stem}: the voltage file has {len(names):,} pins of the survey's {pins[net]:,} on {net}, so it is incomplete")

        # Measure from the rail's own level, and take the worst over the loads as sign-off does
        drops = np.abs(points[:, 2] - (0.0 if kinds[net] == "GROUND" else volts))
        is_load = np.array([name in loads for name in names])
        if not is_load.any():
            fail(f"{stem}: no pin of the voltage file belongs to a load in {stem}.tcl")
        worst = int(np.flatnonzero(is_load)[np.argmax(drops[is_load])])
        rails.append({"stem": stem, "net": net, "volts": volts, "load_watts": sum(loads.values()), "names": names,
                      "points": points, "drops": drops, "worst": worst, "currents": currents})

    # Draw one map a rail
    arguments.out.mkdir(parents=True, exist_ok=True)
    for rail in rails:
        image, unplaced = draw_map(rail, arguments.level, design, limit, boxes, macros, die)
        picture = arguments.out / f"ir_{arguments.level}_{rail['stem']}.png"
        write_png(picture, image)
        if unplaced:
            print(f"{rail['stem']}: {unplaced} pins name no instance of the survey and are drawn as points")
        worst = rail["worst"]
        worst_pct = 100 * rail["drops"][worst] / rail["volts"]
        x, y = rail["points"][worst, :2]
        print(f"{design} {rail['net']}: worst drop {rail['drops'][worst] * 1e3:.2f} mV, {worst_pct:.3f}% of "
              f"{rail['volts']:.2f} V at ({x:.2f}, {y:.2f}) {rail['names'][worst]}, {len(rail['drops']):,} points; "
              f"{LOAD_FACTOR:g} x load {LOAD_FACTOR * worst_pct:.3f}% against {LOAD_FACTOR * limit:.2f}%; "
              f"{picture} {picture.stat().st_size // 1024} KB")

    # Note the load and factor of each map
    if arguments.summary:
        new = not arguments.append or not arguments.summary.exists()
        with arguments.summary.open("w" if new else "a") as summary:
            if new:
                summary.write("level\tnet\tsupply_v\tload_mw\tload_factor\tworst_drop_mv\tworst_drop_pct\t"
                              "scaled_drop_pct\tmap\n")
            for rail in rails:
                drop = rail["drops"][rail["worst"]]
                summary.write(f"{arguments.level}\t{rail['net']}\t{rail['volts']:.2f}\t{rail['load_watts'] * 1e3:.1f}\t"
                              f"{LOAD_FACTOR:g}\t{drop * 1e3:.2f}\t{100 * drop / rail['volts']:.3f}\t"
                              f"{LOAD_FACTOR * 100 * drop / rail['volts']:.3f}\tir_{arguments.level}_{rail['stem']}.png\n")
        print(f"loads and factor written to {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
