# Floorplan picture of the top

# Draws the top's die, its lanes with their orientation, the SRAM macros
# inside each lane, the spine and the pin groups from the top's and the
# lane's final DEF, without the supply layers, so that the floorplan can be
# read at a small size. Run by klayout -zz with -rd top_def, lane_def, lefs
# and out.
import re
import pya

top_def = open(top_def).read()
lane_def = open(lane_def).read()


def die_box(text):
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return pya.Box(x0, y0, x1, y1)


def macro_sizes(paths):
    sizes = {}
    for path in paths.split():
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def components(text, masters):
    found = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        if master in masters:
            found.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return found


# Turn a box of a master by its DEF orientation, placed at its origin.
def placed(width, height, x, y, orient, box=None):
    box = box or pya.Box(0, 0, width, height)
    turns = {"N": pya.Trans(0, False, 0, 0), "FS": pya.Trans(0, True, 0, height),
             "FN": pya.Trans(2, True, width, 0), "S": pya.Trans(2, False, width, height)}
    return pya.Trans(x, y) * turns[orient] * box


sizes = macro_sizes(lefs)
die = die_box(top_def)
lanes = components(top_def, {"slc_lane"})
macros = components(lane_def, {name for name in sizes if name.startswith("fakeram")})

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "spine", "lane", "macro", "pin_edge", "pins", "text"], start=1)}

top.shapes(layers["die"]).insert(die)

# lanes, their pin edge and macros
lane_boxes = []
for name, master, x, y, orient in lanes:
    width, height = sizes[master]
    box = placed(width, height, x, y, orient)
    lane_boxes.append(box)
    top.shapes(layers["lane"]).insert(box)
    edge = placed(width, height, x, y, orient, pya.Box(0, 0, width, 2500))
    top.shapes(layers["pin_edge"]).insert(edge)
    for macro_name, macro_master, mx, my, morient in macros:
        mwidth, mheight = sizes[macro_master]
        inner = placed(mwidth, mheight, mx, my, morient)
        top.shapes(layers["macro"]).insert(placed(width, height, x, y, orient, inner))
    number = re.search(r"\[(\d+)\]", name).group(1)
    label = "lane %s %s" % (number, "R0" if orient == "N" else "MX")
    top.shapes(layers["text"]).insert(pya.Text(label, pya.Trans(box.center().x - 14000, box.center().y)))

# spine between the lane rows
south = max(box.top for box in lane_boxes if box.center().y < die.center().y)
north = min(box.bottom for box in lane_boxes if box.center().y > die.center().y)
spine = pya.Box(die.left, south, die.right, north)
top.shapes(layers["spine"]).insert(spine)
top.shapes(layers["text"]).insert(pya.Text("spine %.1f um" % ((north - south) / 1000.0),
                                            pya.Trans(die.center().x - 12000, spine.center().y - 1500)))

# pin groups
groups = {}
for name, x, y in re.findall(r"- (\S+) \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", top_def, re.S):
    if name in ("VDD", "VSS"):
        continue
    group = ("s_axis" if name.startswith("s_axis") else "m_axis" if name.startswith("m_axis")
             else "scan, clk, rst_n" if name.startswith(("scan", "clk", "rst_n"))
             else "APB, pclk, irq")
    groups.setdefault(group, []).append((int(x), int(y)))
for group, points in groups.items():
    for x, y in points:
        top.shapes(layers["pins"]).insert(pya.Box(x - 1500, y - 1500, x + 1500, y + 1500))
    x = sum(p[0] for p in points) // len(points)
    y = sum(p[1] for p in points) // len(points)
    if group.startswith(("APB", "scan")):
        x += 5000
    x = min(max(x, die.left + 2000), die.right - 60000)
    y = min(max(y + (6000 if y < die.center().y else -9000), die.bottom + 3000), die.top - 9000)
    top.shapes(layers["text"]).insert(pya.Text("%s (%d)" % (group, len(points)), pya.Trans(x, y)))

# draw
layout.write(out + ".gds")
view = pya.LayoutView()
index = view.load_layout(out + ".gds", True)
view.clear_layers()
colours = {"die": 0x000000, "spine": 0xd8e8f8, "lane": 0xf0e0b0, "macro": 0x7090c0,
           "pin_edge": 0xc05050, "pins": 0xd02020, "text": 0x000000}
for name, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = colours[name]
    props.frame_color = colours[name] if name != "lane" else 0x806020
    props.dither_pattern = 1 if name == "die" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "4")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(die.left / 1000.0 - 4, die.bottom / 1000.0 - 4, die.right / 1000.0 + 4, die.top / 1000.0 + 4))
view.save_image(out, int(width_px), int(int(width_px) * (die.height() + 8000) / (die.width() + 8000)))
import os
os.remove(out + ".gds")
print("picture: wrote %s, %d lanes, %d macros a lane, %d pin groups" % (out, len(lanes), len(macros), len(groups)))
