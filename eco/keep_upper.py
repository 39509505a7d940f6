#!/usr/bin/env python3
# Put back the upper wires that the ECO's route took off changed nets

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from trim_wires import metal_index, metals, parse_statements, touches


def routings(text, names):
    """The statements of each named net's routing, by the net's name."""
    found = {}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split(";"):
        match = re.match(r"\s*- (\S+) ", entry)
        if match and match.group(1) in names:
            found[match.group(1)] = parse_statements(entry.partition("+ ROUTED")[2])
    return found


def main():
    # usage: keep_upper.py BEFORE.def ROUTED.def NETS.txt TOP_LAYER OUT.def
    before_path, routed_path, nets_path, top_layer, out_path = sys.argv[1:]
    top = metal_index(top_layer)
    with open(nets_path) as handle:
        names = {line.split()[1] for line in handle if line.startswith("net ")}
    with open(before_path) as handle:
        before = routings(handle.read(), names)
    with open(routed_path) as handle:
        text = handle.read()
    after = routings(text, names)

    # Append each shape above the ECO's layers that the net had before and
    # has no more.
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = text[start:end].split(";")
    restored = 0
    for index, entry in enumerate(entries):
        match = re.match(r"\s*- (\S+) ", entry)
        if not match or match.group(1) not in before:
            continue
        net = match.group(1)
        present = {statement["text"] for statement in after.get(net, [])}
        missing = [statement for statement in before[net]
                   if any(metal_index(metal) > top for metal in metals(statement)) and statement["text"] not in present]
        # A via that lands on the ECO's top layer keeps the piece of that
        # layer under it, or its landing alone is below the layer's least
        # area.
        routed_top = [statement for statement in after.get(net, [])
                      if statement["via"] is None and metals(statement) == (top_layer,)]
        bare = [upper for upper in missing if upper["via"] is not None and top_layer in metals(upper)
                and not any(touches(upper, statement) for statement in routed_top)]
        landings = [statement for statement in before[net]
                    if statement["via"] is None and metals(statement) == (top_layer,)
                    and statement["text"] not in present and any(touches(statement, via) for via in bare)]
        missing += landings
        if not missing:
            continue
        if "+ ROUTED" not in entry:
            sys.exit(f"keep upper: {net} has no wire to join")
        lines = "".join("\n      NEW " + statement["text"] for statement in missing)
        entries[index] = entry.rstrip() + lines + "\n"
        restored += len(missing)
        print(f"keep upper: {net}: {len(missing)} shapes put back: "
              + ", ".join(statement["text"] for statement in missing))
    with open(out_path, "w") as handle:
        handle.write(text[:start] + ";".join(entries) + text[end:])
    print(f"keep upper: {restored} shapes put back, wrote {out_path}")


if __name__ == "__main__":
    main()
