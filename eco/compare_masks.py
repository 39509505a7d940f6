# Masks that an ECO changes

# Compares the top cell of two GDS files layer by layer: its own shapes by
# XOR, and its instances by cell and placement. Every cell below the top
# must be equal in both. Run by klayout -zz with -rd start, final, top and
# lyp, the kit's layer properties, which name the layers.
import collections
import re
import sys

import pya

layer_names = {f"{layer}/{datatype}": name for layer, datatype, name in
         re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", open(lyp).read())}


def named(key):
    return f"{layer_names[key]} ({key})" if key in layer_names else key


before = pya.Layout()
before.read(start)
after = pya.Layout()
after.read(final)
top_before = before.cell(top)
top_after = after.cell(top)
if top_before is None or top_after is None:
    print(f"masks: error: no cell {top} in both files")
    sys.exit(1)


def instances(cell, layout):
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return found


def drawn_layers(layout, name):
    cell = layout.cell(name)
    return sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                  if not cell.begin_shapes_rec(layout.layer(info)).at_end())


# Instances that differ, by cell. The router's vias are cells of their own,
# so a via that an ECO adds or removes changes the layers that it draws.
status = 0
placed_before = collections.Counter(instances(top_before, before))
placed_after = collections.Counter(instances(top_after, after))
print(f"masks: {start} against {final}, top cell {top}")
print(f"masks: instances {sum(placed_before.values())} and {sum(placed_after.values())}")
via_layers = set()
for name in sorted({key[0] for key in (placed_before - placed_after) + (placed_after - placed_before)}):
    removed = sum(count for key, count in (placed_before - placed_after).items() if key[0] == name)
    added = sum(count for key, count in (placed_after - placed_before).items() if key[0] == name)
    layers = drawn_layers(after if after.cell(name) else before, name)
    print(f"masks: instances of {name}: {removed} removed, {added} added, drawing {' '.join(map(named, layers))}")
    if not name.upper().startswith("VIA"):
        status = 1
    via_layers.update(layers)

# cells below the top, by their own shapes
names = sorted({layout.cell(index).name for layout, cell in ((before, top_before), (after, top_after))
                for index in cell.called_cells()})
differing = []
for name in names:
    cell_before = before.cell(name)
    cell_after = after.cell(name)
    if cell_before is None or cell_after is None:
        differing.append(name)
        continue
    for info in before.layer_infos():
        region_before = pya.Region(cell_before.shapes(before.layer(info)))
        index_after = after.find_layer(info)
        region_after = pya.Region(cell_after.shapes(index_after)) if index_after is not None else pya.Region()
        if not (region_before ^ region_after).is_empty():
            differing.append(name)
            break
print(f"masks: {len(names)} cells below the top, {len(differing)} differ{': ' + ' '.join(differing[:8]) if differing else ''}")
if differing:
    status = 1

# the top's own shapes, layer by layer
infos = {(info.layer, info.datatype) for info in before.layer_infos()} | \
    {(info.layer, info.datatype) for info in after.layer_infos()}
changed = []
for layer, datatype in sorted(infos):
    index_before = before.find_layer(layer, datatype)
    index_after = after.find_layer(layer, datatype)
    region_before = pya.Region(top_before.shapes(index_before)) if index_before is not None else pya.Region()
    region_after = pya.Region(top_after.shapes(index_after)) if index_after is not None else pya.Region()
    difference = region_before ^ region_after
    area = difference.area() * before.dbu * before.dbu
    state = "changed" if not difference.is_empty() else "unchanged"
    if region_before.is_empty() and region_after.is_empty():
        continue
    print(f"masks: layer {named(f'{layer}/{datatype}')} {state}, {difference.count()} polygons differ, {area:.4f} um2")
    if not difference.is_empty():
        changed.append(f"{layer}/{datatype}")
print(f"masks: {len(changed)} layers of the top cell's own shapes changed: {' '.join(map(named, changed)) or 'none'}")
every = sorted(set(changed) | via_layers, key=lambda name: tuple(int(part) for part in name.split("/")))
print(f"masks: {len(every)} layers changed in all: {' '.join(map(named, every)) or 'none'}")
sys.exit(status)
