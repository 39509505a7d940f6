# Layout picture of a level

import re
import struct
import zlib

import numpy
import pya

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# the level's DEF, and the lane's inside a top
text = open(def_path).read()
lane_def = globals().get("lane_def", "")


def section(name, source):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", source, re.S)
    return found.group(1) if found else ""


def components(source):
    return [(name.replace("\\", ""), master, int(x), int(y), orient) for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS", source), re.M)]


# Turn a master's box by its DEF orientation, with the placed origin at the
# lower left of the turned outline.
def placed(width, height, x, y, orient, box=None):
    box = box or pya.Box(0, 0, width, height)
    turns = {"N": pya.Trans(0, False, 0, 0), "FS": pya.Trans(0, True, 0, height),
             "FN": pya.Trans(2, True, width, 0), "S": pya.Trans(2, False, width, height),
             "W": pya.Trans(1, False, height, 0), "E": pya.Trans(3, False, 0, width),
             "FW": pya.Trans(1, True, 0, 0), "FE": pya.Trans(3, True, height, width)}
    return pya.Trans(x, y) * turns[orient] * box


# master sizes, block masters, site height and wire widths from the LEFs
sizes = {}
blocks = set()
widths = {}
site_height = 270
for path in lefs.split():
    lef = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\b", lef, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
        if re.search(r"CLASS (BLOCK|RING)", body):
            blocks.add(name)
    for name, body in re.findall(r"^LAYER (M\d)\s*$(.*?)^END \1\b", lef, re.S | re.M):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if width:
            widths[name] = round(float(width.group(1)) * 1000)
    site = re.search(r"^SITE \S+\s*$.*?SIZE [\d.]+ BY ([\d.]+)", lef, re.S | re.M)
    if site:
        site_height = round(float(site.group(1)) * 1000)

# Fit the die and a legend strip below it into the picture's width, with a
# whole number of DEF units a pixel.
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
die = pya.Box(x0, y0, x1, y1)
columns = int(width_px)
pixel = -(-die.width() // (columns - 12))
rows_px = -(-die.height() // pixel) + 12 + 28
window = pya.Box(die.center().x - columns * pixel // 2, die.top + 6 * pixel - rows_px * pixel,
                 die.center().x + columns * pixel // 2, die.top + 6 * pixel)
shapes = {name: pya.Region() for name in ["row", "cell", "lane", "lane_edge", "macro", "macro_edge", "pin", "die",
                                          "text"] + METALS}


def outline(box):
    return pya.Region(box) - pya.Region(box.enlarged(-pixel, -pixel))


shapes["die"] = outline(die)

# rows as one area
for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M):
    shapes["row"].insert(pya.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + site_height))

# cells, macros and lanes, with each lane's macros from the lane's DEF
lane_macros = []
if lane_def:
    lane_macros = [entry for entry in components(open(lane_def).read()) if entry[1].startswith("fakeram")]
counts = {"cell": 0, "macro": 0, "lane": 0, "pin": 0}
lanes = []
for name, master, x, y, orient in components(text):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    box = placed(width, height, x, y, orient)
    if master.startswith("fakeram"):
        shapes["macro"].insert(box)
        shapes["macro_edge"] += outline(box)
        counts["macro"] += 1
    elif master in blocks:
        shapes["lane"].insert(box)
        shapes["lane_edge"] += outline(box)
        lanes.append((name, box))
        counts["lane"] += 1
        for _, macro_master, mx, my, morient in lane_macros:
            inner = placed(width, height, x, y, orient, placed(*sizes[macro_master], mx, my, morient))
            shapes["macro"].insert(inner)
            shapes["macro_edge"] += outline(inner)
            counts["macro"] += 1
    else:
        shapes["cell"].insert(box)
        counts["cell"] += 1

# Take the signal wires and patches by layer and leave the supply nets out.
# A wire is drawn a third of a pixel wide at least, so that a lone wire
# shows.
wires = {metal: 0 for metal in METALS}
point = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
for line in section("NETS", text).splitlines():
    found = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d) (.*)", line)
    if not found or found.group(1) not in wires:
        continue
    metal = found.group(1)
    half = max(widths.get(metal, 20) // 2, pixel // 6)
    last = None
    for step in point.finditer(found.group(2)):
        if step.group(1) is not None:
            if last:
                left, bottom, right, top = (int(value) for value in step.group(1, 2, 3, 4))
                shapes[metal].insert(pya.Box(last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                wires[metal] += 1
            continue
        x = last[0] if step.group(5) == "*" else int(step.group(5))
        y = last[1] if step.group(6) == "*" else int(step.group(6))
        if last:
            box = pya.Box(min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
            shapes[metal].insert(box.enlarged(half, half))
            wires[metal] += 1
        last = (x, y)

# signal pins, two pixels at least
for name, left, bottom, right, top, x, y, orient in re.findall(
        r"^\s*- (\S+) \+ NET [^;]*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
        r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section("PINS", text), re.M):
    if name in ("VDD", "VSS"):
        continue
    turn = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
            "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}[orient]
    pin = pya.Trans(*turn, int(x), int(y)) * pya.Box(int(left), int(bottom), int(right), int(top))
    shapes["pin"].insert(pin.enlarged(pixel, pixel))
    counts["pin"] += 1

# lane labels and the legend
letters = pya.TextGenerator.default_generator()


def label(words, x, y, height):
    glyphs = letters.text(words, 0.001, height * pixel * 0.001)
    shapes["text"].insert(glyphs.moved(int(x), int(y)))
    return glyphs.bbox().width()


for name, box in lanes:
    number = re.search(r"\[(\d+)\]", name)
    words = "lane %s" % number.group(1) if number else name
    width = letters.text(words, 0.001, 14 * pixel * 0.001).bbox().width()
    label(words, box.center().x - width // 2, box.center().y - 5 * pixel, 14)
entries = [("row", "rows"), ("cell", "cells"), ("macro", "SRAM")] + ([("lane", "lane")] if lanes else []) + \
    [(metal, metal) for metal in METALS if wires[metal]] + [("pin", "pins")]
swatches = []
x = die.left
y = window.bottom + 8 * pixel
for layer, words in entries:
    swatches.append((layer, pya.Region(pya.Box(x, y, x + 12 * pixel, y + 12 * pixel))))
    x += 16 * pixel + label(words, x + 16 * pixel, y + 2 * pixel, 13) + 14 * pixel

# Paint each layer over those before it, as much as it covers of each
# pixel. The wires let what is below show through, and the legend's swatches
# take the full colour.
colours = {"row": (0xf0, 0xf0, 0xe8), "cell": (0x98, 0x98, 0x98), "lane": (0xf0, 0xe0, 0xb0),
           "lane_edge": (0x80, 0x60, 0x20), "macro": (0x70, 0x90, 0xc0), "macro_edge": (0x40, 0x58, 0x80),
           "M2": (0x20, 0xa0, 0x40), "M3": (0xc0, 0x30, 0x90), "M4": (0xe0, 0x80, 0x20), "M5": (0x20, 0x60, 0xe0),
           "M6": (0x99, 0x66, 0x33), "M7": (0x00, 0x90, 0x90), "pin": (0xd0, 0x20, 0x20), "die": (0, 0, 0),
           "text": (0, 0, 0)}
opacity = {"M2": 0.3, "M3": 0.3, "M4": 0.35, "M5": 0.35, "M6": 0.45, "M7": 0.5}
order = ["row", "cell", "lane", "lane_edge", "macro", "macro_edge"] + METALS + ["pin", "die"]
layers = [(name, shapes[name], opacity.get(name)) for name in order] + \
    [(name, region, None) for name, region in swatches] + [("text", shapes["text"], None)]
image = numpy.full((rows_px, columns, 3), 255.0)
for name, region, share in layers:
    if region.is_empty():
        continue
    area = region.rasterize(pya.Point(window.left, window.bottom), pya.Vector(pixel, pixel), columns, rows_px)
    cover = numpy.minimum(numpy.array(area)[::-1] / float(pixel * pixel), 1.0)
    if share:
        cover = numpy.minimum(cover * 1.5, 1.0) * share
    cover = cover[:, :, None]
    image = image * (1.0 - cover) + numpy.array(colours[name], dtype=float) * cover

# Round each channel to a step of 8, which halves the file, and write a PNG
# with no time or text chunks, so that the same DEF gives the same bytes.
pixels = numpy.minimum(numpy.rint(image / 8.0) * 8.0, 255.0).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows_px, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("picture: wrote %s, %d x %d px, %d cells, %d macros, %d lanes, %d pins, wires %s"
      % (out, columns, rows_px, counts["cell"], counts["macro"], counts["lane"], counts["pin"],
         " ".join("%s %d" % (metal, wires[metal]) for metal in METALS)))
