# ECO picture of the top

# Draws the neighbourhood of the ECO from the top's final DEF: standard
# cells in grey, lanes in pale blue, the spare group's free cells in orange,
# the used spares in red, the cells that they join in blue, and the M1, M2
# and M3 wires of the changed nets (grey, green, purple) with their vias,
# drawn wider than they are so that they show. Run by klayout -zz
# with -rd def_path, nets, lefs, out and width_px.
import os
import re
import sys

import pya

sys.path.insert(0, "eco")
from compare_layers import routed_shapes  # noqa: E402

text = open(def_path).read()
changed = [line.split()[1] for line in open(nets) if line.startswith("net ")]

# master sizes from every LEF
sizes = {}
blocks = set()
for path in lefs.split():
    lef = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\b", lef, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
        if re.search(r"CLASS (BLOCK|RING)", body):
            blocks.add(name)

# the changed nets, their cells and wires
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
joined = set()
wires = []
for entry in nets_text.split(";"):
    found = re.match(r"\s*- (\S+) ", entry)
    if not found or found.group(1) not in changed:
        continue
    head = entry.split("+ ROUTED", 1)[0]
    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        joined.add(instance)
    wires.extend(routed_shapes(entry))
used = {name for name in joined if name.startswith("spare_")
        and any(re.search(rf"\( {re.escape(name)} Y \)", entry) for entry in nets_text.split(";")
                if re.match(r"\s*- eco_", entry))}
groups = {name.split("_")[1] for name in used}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
names = ["cell", "block", "spare", "joined", "M1", "M2", "M3", "via", "used"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, start=1)}

# wires of the changed nets
window = pya.Box()
for layer, shape in wires:
    if shape[0] == "wire":
        (x0, y0), (x1, y1) = shape[1], shape[2]
        box = pya.Box(min(int(x0), int(x1)) - 40, min(int(y0), int(y1)) - 40,
                      max(int(x0), int(x1)) + 40, max(int(y0), int(y1)) + 40)
        if layer in ("M1", "M2", "M3"):
            top.shapes(layers[layer]).insert(box)
            window += box
    elif shape[0] == "via" and layer.startswith("V"):
        x, y = int(shape[2][0]), int(shape[2][1])
        top.shapes(layers["via"]).insert(pya.Box(x - 60, y - 60, x + 60, y + 60))

# cells in the window
window = window.enlarged(2000, 2000)
counts = {"used": 0, "joined": 0}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if not box.overlaps(window):
        continue
    if master in blocks:
        top.shapes(layers["block"]).insert(box)
    elif name in used:
        top.shapes(layers["used"]).insert(box.enlarged(150, 150))
        counts["used"] += 1
    elif name in joined and not name.startswith("spare_"):
        top.shapes(layers["joined"]).insert(box)
        counts["joined"] += 1
    elif name.startswith("spare_") and name.split("_")[1] in groups:
        top.shapes(layers["spare"]).insert(box)
    else:
        top.shapes(layers["cell"]).insert(box)

# draw
layout.write(out + ".gds")
view = pya.LayoutView()
index = view.load_layout(out + ".gds", True)
view.clear_layers()
colours = {"cell": 0xd8d8d8, "block": 0xb8c8e0, "spare": 0xf0a030, "used": 0xe00000, "joined": 0x3060d0,
           "M1": 0x909090, "M2": 0x00a050, "M3": 0xa000c0, "via": 0x000000}
for name, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(window.left / 1000.0, window.bottom / 1000.0, window.right / 1000.0, window.top / 1000.0))
view.save_image(out, int(width_px), int(int(width_px) * window.height() / window.width()))
os.remove(out + ".gds")
print("picture: wrote %s, %d used spares, %d cells joined, %d changed nets, window %.1f x %.1f um"
      % (out, counts["used"], counts["joined"], len(changed), window.width() / 1000.0, window.height() / 1000.0))
