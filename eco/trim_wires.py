#!/usr/bin/env python3
# Trim the wires of nets that lose a pin

import re
import sys

# ASAP7 routing vias and the metals that they join
VIA_METALS = {f"VIA{low}{low + 1}": (f"M{low}", f"M{low + 1}") for low in range(1, 9)}


def metal_index(layer):
    return int(layer[1:])


def parse_statements(routing):
    """One shape for each statement of a net's routing: a layer, its points,
    a via, a patch."""
    statements = []
    for text in re.split(r"\bNEW\b", routing):
        text = text.replace("+ ROUTED", "").strip()
        if not text:
            continue
        words = re.findall(r"\(|\)|[^\s()]+", text)
        layer = words[0]
        points = []
        via = None
        rect = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                if rect is not None:
                    rect = [int(value) for value in values]
                    continue
                previous = points[-1] if points else None
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif words[index] == "RECT":
                rect = []
                index += 1
            else:
                via = words[index]
                index += 1
        statements.append({"text": text, "layer": layer, "points": points, "via": via, "rect": rect})
    return statements


def metals(statement):
    if statement["via"] in VIA_METALS:
        return VIA_METALS[statement["via"]]
    return (statement["layer"],)


def touches(first, second):
    """Two shapes join where they share a metal and a point, or a point lies
    on the other's segment."""
    shared = set(metals(first)) & set(metals(second))
    if not shared:
        return False
    for a, b in ((first, second), (second, first)):
        for point in a["points"]:
            if point in b["points"]:
                return True
            if len(b["points"]) >= 2 and b["via"] is None:
                for start, end in zip(b["points"], b["points"][1:]):
                    if min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and \
                            min(start[1], end[1]) <= point[1] <= max(start[1], end[1]):
                        return True
    return False


def inside(statement, box, margin=40):
    x1, y1, x2, y2 = box
    return any(x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin for x, y in statement["points"])


# Take off the shapes on the ECO's layers that land on a lost pin, then
# every shape on those layers that is left with one neighbour or none and
# lands on no kept pin, until none is. The rest still joins the kept pins,
# and the wires above the ECO's layers stay as they are.
def prune_branch(statements, pins, top):
    def low(statement):
        return all(metal_index(metal) <= top for metal in metals(statement))

    def on(statement, kind):
        return any(inside(statement, box, margin=0) for box in pins[kind])

    kept = [statement for statement in statements
            if not (low(statement) and on(statement, "lost") and not on(statement, "kept"))]
    pruned = True
    while pruned:
        pruned = False
        for statement in list(kept):
            if not low(statement) or on(statement, "kept"):
                continue
            neighbours = sum(1 for other in kept if other is not statement and touches(statement, other))
            if neighbours <= 1:
                kept.remove(statement)
                pruned = True
    return kept


def main():
    # usage: trim_wires.py IN.def NETS.txt TOP_LAYER OUT.def [prune]
    in_path, nets_path, top_layer, out_path, *options = sys.argv[1:]
    prune = "prune" in options
    top = metal_index(top_layer)
    trimmed = {}
    with open(nets_path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "pin":
                trimmed.setdefault(words[1], {"lost": [], "kept": []})[words[2]].append([int(value) for value in words[3:7]])

    with open(in_path) as handle:
        text = handle.read()
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    entries = text[nets_start:nets_end].split(";")

    for index, entry in enumerate(entries):
        found = re.match(r"\s*- (\S+) ", entry)
        if not found or found.group(1) not in trimmed:
            continue
        net = found.group(1)
        pins = trimmed[net]
        head, _, routing = entry.partition("+ ROUTED")
        if not routing:
            print(f"trim: {net} has no wire")
            continue
        statements = parse_statements(routing)

        # Take the shapes on the ECO's layers that reach a lost pin, and
        # everything on those layers joined to them.
        low = [statement for statement in statements if all(metal_index(metal) <= top for metal in metals(statement))]
        component = [statement for statement in low if any(inside(statement, box) for box in pins["lost"])
                     and metals(statement)[0] in ("M1", "M2")]
        grown = True
        while grown:
            grown = False
            for statement in low:
                if statement not in component and any(touches(statement, member) for member in component):
                    component.append(statement)
                    grown = True

        # A part that also reaches a kept pin goes with the whole wire, or
        # where the level asks, loses only the branch to the lost pins.
        if any(inside(statement, box) for statement in component for box in pins["kept"]) and prune:
            kept = prune_branch(statements, pins, top)
            print(f"trim: {net}: the part at the lost pins reaches a kept pin, "
                  f"{len(statements) - len(kept)} of {len(statements)} shapes of the lost pins' branch removed")
        elif any(inside(statement, box) for statement in component for box in pins["kept"]):
            kept = []
            print(f"trim: {net}: the part at the lost pins reaches a kept pin, the whole wire is removed")
        else:
            kept = [statement for statement in statements if statement not in component]
            print(f"trim: {net}: {len(component)} of {len(statements)} shapes removed at the lost pins")

        # Write the rest, the first shape as ROUTED and the others as NEW.
        if kept:
            lines = ["+ ROUTED " + kept[0]["text"]] + ["NEW " + statement["text"] for statement in kept[1:]]
            entries[index] = head + "\n      ".join(lines) + "\n"
        else:
            entries[index] = head.rstrip() + "\n"

    with open(out_path, "w") as handle:
        handle.write(text[:nets_start] + ";".join(entries) + text[nets_end:])
    print(f"trim: wrote {out_path}")


if __name__ == "__main__":
    main()
