# Spare cell picture of a level

# Draws the die, its macros or lanes, its standard cells in grey and the
# spare cells in red, each spare group ringed, from the level's final DEF.
# Run by klayout -zz with -rd def, lefs, out and width_px.
import os
import re
import pya

text = open(def_path).read()
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
die = pya.Box(x0, y0, x1, y1)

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

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "block", "cell", "spare", "group", "text"], start=1)}
top.shapes(layers["die"]).insert(die)

# Place each component's outline by its orientation; the outline alone
# needs no mirroring.
groups = {}
spares = 0
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master in blocks or master.startswith("fakeram"):
        top.shapes(layers["block"]).insert(box)
    elif name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box.enlarged(400, 400))
        group = name.split("_")[1]
        groups[group] = groups.get(group, pya.Box()) + box
        spares += 1
    else:
        top.shapes(layers["cell"]).insert(box)
for group, box in groups.items():
    ring = box.enlarged(3000, 3000)
    top.shapes(layers["group"]).insert(ring)

# draw
layout.write(out + ".gds")
view = pya.LayoutView()
index = view.load_layout(out + ".gds", True)
view.clear_layers()
colours = {"die": 0x000000, "block": 0x7090c0, "cell": 0xc8c8c8, "spare": 0xe00000, "group": 0xe00000,
           "text": 0x000000}
for name, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1 if name in ("die", "group") else 0
    props.width = 2 if name == "group" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(die.left / 1000.0 - 2, die.bottom / 1000.0 - 2, die.right / 1000.0 + 2, die.top / 1000.0 + 2))
view.save_image(out, int(width_px), int(int(width_px) * (die.height() + 4000) / (die.width() + 4000)))
os.remove(out + ".gds")
print("picture: wrote %s, %d spare cells in %d groups" % (out, spares, len(groups)))
