# GDS merge

import re
import sys

import pya

# Read the DEF with the kit's layer map and the LEFs given, by absolute path,
# because the technology file counts its own LEF paths from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: read {top.name} from the DEF, {layout.cells()} cells")

# Empty every cell that a LEF defines, so that the layouts in the GDS files
# replace their abstracts. Keep each block's size and origin for its placement.
masters = set()
blocks = {}
for path in lefs.split():
    with open(path) as lef:
        text = lef.read()
    masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text, re.M))
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M).groups())
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
            left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
            blocks[name] = pya.DBox(left, bottom, left + width, bottom + height)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

# Read the cell libraries and hardened blocks, each cell overwriting the
# emptied one of its name, and keep them as instances.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Place every block again from its DEF orientation and origin, which is the
# lower-left corner of the placed box after orientation. The DEF reader
# mirrors a hardened block (FS) about its DEF origin without moving it up by
# its height, so it lands below its place.
orientations = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}
with open(globals()["def"]) as design:
    text = design.read()
units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S).group(1)
placements = []
for statement in section.split(";"):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-" or fields[2] not in blocks:
        continue
    status = next(i for i, field in enumerate(fields) if field in ("PLACED", "FIXED", "COVER"))
    x, y, orient = float(fields[status + 2]), float(fields[status + 3]), fields[status + 5]
    placements.append((fields[1], fields[2], pya.DPoint(x / units, y / units), orient))
del text, section

for name in set(master for _, master, _, _ in placements):
    index = layout.cell(name).cell_index()
    old = [inst for inst in top.each_inst() if inst.cell_index == index]
    for inst in old:
        inst.delete()

for instance, master, origin, orient in placements:
    rotation = pya.DTrans(orientations[orient], pya.DVector())
    corner = (rotation * blocks[master]).p1
    place = pya.DTrans(orientations[orient], origin - corner)
    top.insert(pya.DCellInstArray(layout.cell(master).cell_index(), place))
print(f"gds: placed {len(placements)} blocks from the DEF")

# Check that the blocks with a layout cover exactly their boxes in the DEF,
# one instance each.
placed = {}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name in blocks:
        placed.setdefault(name, []).append(inst.dbbox())
wrong = []
checked = 0
if sum(len(boxes) for boxes in placed.values()) != len(placements):
    wrong.append(f"{sum(len(boxes) for boxes in placed.values())} block instances for {len(placements)} in the DEF")
for instance, master, origin, orient in placements:
    if layout.cell(master).is_empty():
        continue
    box = blocks[master]
    width, height = (box.height(), box.width()) if orient in ("E", "W", "FE", "FW") else (box.width(), box.height())
    want = pya.DBox(origin.x, origin.y, origin.x + width, origin.y + height)
    boxes = placed.get(master, [])
    match = [got for got in boxes if max(abs(got.left - want.left), abs(got.bottom - want.bottom),
                                         abs(got.right - want.right), abs(got.top - want.top)) < 0.0005]
    if match:
        boxes.remove(match[0])
        checked += 1
    else:
        wrong.append(f"{instance} ({master} {orient}) is not at {want}")
if wrong:
    print(f"gds: error: {'; '.join(wrong)}")
    sys.exit(1)
print(f"gds: {checked} blocks with a layout cover their DEF boxes")

# Stop on a cell that is still empty, other than the memories, which have no
# layout in the kit and stay black boxes.
used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and cell.name in masters and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: error: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

# Write no dates into the stream, so that the file's checksum repeats from
# one build of the same layout to the next.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: wrote {out}, {len(used)} cells under {top.name}")
