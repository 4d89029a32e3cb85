#!/usr/bin/env python3
# Picture of a placed level with the ECO's cells marked

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", required=True, help="names of the ECO's cells, one a line")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the masters' sizes and classes
sizes = {}
blocks = set()
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)

# Read the die and the placed components
units = 1000
die = None
components = []
with open(args.def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
die = [int(value) / units for value in box.groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
    name, master, x, y, orient = match.groups()
    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
marked = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
found = {name for name, *_ in components if name in marked}
if found != marked:
    raise SystemExit("%d ECO cells are not in the layout, for example %s" % (len(marked - found), sorted(marked - found)[:3]))

# Draw cells grey, macros blue and the ECO's cells red
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(b"\x10\x10\x10" * args.width * height)


def fill(x, y, w, h, colour, least=1):
    left = int((x - die[0]) * scale)
    top = int((die[3] - y - h) * scale)
    right = max(left + least, int((x + w - die[0]) * scale))
    bottom = max(top + least, int((die[3] - y) * scale))
    for row in range(max(0, top), min(height, bottom)):
        start = (row * args.width + max(0, left)) * 3
        end = (row * args.width + min(args.width, right)) * 3
        pixels[start:end] = colour * ((end - start) // 3)


for name, master, x, y, orient in components:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name in marked:
        continue
    w, h = sizes.get(master, (0.2, 0.27))
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    fill(x, y, w, h, b"\x3c\x5a\x96" if master in blocks else b"\x58\x58\x58")
for name, master, x, y, orient in components:
    if name in marked:
        w, h = sizes.get(master, (0.2, 0.27))
        fill(x, y, w, h, b"\xff\x30\x30", least=3)

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[row * args.width * 3:(row + 1) * args.width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("%d of %d cells marked in %s" % (len(found), len(components), args.out))
