#!/usr/bin/env python3
# Layers that an ECO changes

import collections
import re
import sys

# ASAP7 vias by the layers that they draw on
VIA_LAYERS = {f"VIA{low}{low + 1}": (f"M{low}", f"V{low}", f"M{low + 1}") for low in range(1, 9)}


def read_def(path):
    """Components and the routed shapes of every net, by layer."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = " ".join(words[2:])
    shapes = collections.defaultdict(set)
    connections = {}
    for kind in ("SPECIALNETS", "NETS"):
        found = re.search(rf"\n{kind} \d+ ;(.*?)\nEND {kind}", text, re.S)
        if not found:
            continue
        for entry in found.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
            connections[net] = sorted(pins)
            for layer, shape in routed_shapes(entry):
                shapes[layer].add((net, shape))
    return components, connections, shapes


def routed_shapes(entry):
    """Split a net's routing into shapes, each on the layers it draws."""
    words = re.findall(r"\(|\)|[^\s()]+", entry)
    starts = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")]
    index = starts[0] if starts else len(words)
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            point = None
            index += 2
            # a special wire gives its width next
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                index += 1
            continue
        if word == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            index += 1
            if point is not None and len(values) >= 2 and values[0] != "*" or point is not None and values[:1] == ["*"]:
                x = point[0] if values[0] == "*" else values[0]
                y = point[1] if values[1] == "*" else values[1]
                yield layer, ("wire", point, (x, y))
                point = (x, y)
            else:
                point = (values[0], values[1])
            continue
        if word == "RECT":
            rect = []
            index += 1
            while len(rect) < 4:
                if words[index] not in ("(", ")"):
                    rect.append(words[index])
                index += 1
            yield layer, ("rect", point, tuple(rect))
            continue
        if word in VIA_LAYERS and point is not None:
            for via_layer in VIA_LAYERS[word]:
                yield via_layer, ("via", word, point)
            index += 1
            continue
        index += 1


def main():
    start_path, final_path = sys.argv[1:3]
    start_components, start_connections, start_shapes = read_def(start_path)
    final_components, final_connections, final_shapes = read_def(final_path)
    print(f"layers: {start_path} against {final_path}")

    # cells and their places
    moved = [name for name in start_components if final_components.get(name) != start_components[name]]
    added = [name for name in final_components if name not in start_components]
    print(f"layers: cells {len(start_components)} and {len(final_components)}, "
          f"{len(moved)} moved, changed or removed, {len(added)} added")

    # nets whose pins changed
    changed = sorted(net for net in set(start_connections) | set(final_connections)
                     if start_connections.get(net) != final_connections.get(net))
    print(f"layers: {len(changed)} nets with other pins: {' '.join(changed)}")

    # shapes by layer
    status = 0
    layers = sorted(set(start_shapes) | set(final_shapes), key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    for layer in layers:
        removed = start_shapes[layer] - final_shapes[layer]
        new = final_shapes[layer] - start_shapes[layer]
        nets = sorted({net for net, _ in removed | new})
        state = "changed" if removed or new else "unchanged"
        print(f"layers: {layer:4s} {state:9s} {len(removed):5d} shapes removed {len(new):5d} added, nets {' '.join(nets[:12])}"
              f"{' ...' if len(nets) > 12 else ''}")
    if moved or added:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
