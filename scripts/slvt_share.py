# SLVT share of a level

import argparse
import re
import sys

import netlist

SLVT = "_ASAP7_75t_SL"
PHYSICAL = {"SPACER", "WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ANTENNACELL"}


def fail(text):
    print(f"error: {text}")
    print("slvt share: FAIL")
    sys.exit(1)


# Give the class of each macro of the LEF files, as "CORE SPACER" or "BLOCK".
def read_lef(paths):
    classes = {}
    for path in paths:
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        found = 0
        for name, body in re.findall(r"(?ms)^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text):
            # Take the macro's own class, ahead of any pin's.
            head = re.split(r"(?m)^\s*PIN\s", body)[0]
            match = re.search(r"(?m)^\s*CLASS\s+([^;]+);", head)
            if not match:
                fail(f"{path}: macro {name} has no class")
            classes[name] = " ".join(match.group(1).split())
            found += 1
        if not found:
            fail(f"{path}: no macros")
    return classes


def kind_of(master, lef_class):
    words = lef_class.split()
    if words[0] != "CORE":
        return "block"
    if len(words) > 1 and words[1] in PHYSICAL:
        if words[1] == "SPACER":
            return "decap" if master.startswith("DECAP") else "fill"
        return "tap" if words[1] == "WELLTAP" else words[1].lower()
    return "logic"


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files of the cells, macros and blocks")
    parser.add_argument("--limit", type=float, default=25.0)
    options = parser.parse_args()

    classes = read_lef(options.lefs.split())
    try:
        module = netlist.read(options.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    print(f"slvt share: {options.level}, {options.netlist}, module {module.name}, "
          f"{len(module.instances)} instances")

    # count by kind
    counts = {}
    slvt = {}
    blocks = {}
    for instance in module.instances:
        if instance.master not in classes:
            fail(f"{instance.name}: no LEF macro {instance.master}")
        kind = kind_of(instance.master, classes[instance.master])
        if kind == "block":
            blocks[instance.master] = blocks.get(instance.master, 0) + 1
            continue
        counts[kind] = counts.get(kind, 0) + 1
        if instance.master.endswith(SLVT):
            slvt[kind] = slvt.get(kind, 0) + 1
    logic = counts.get("logic", 0)
    if not logic:
        fail(f"no logic cells in {options.netlist}")

    # report
    for kind in sorted(counts, key=lambda kind: (kind != "logic", kind)):
        print(f"  {kind:<8} {counts[kind]:>7} cells, {slvt.get(kind, 0):>6} SLVT")
    for master, count in sorted(blocks.items()):
        print(f"  {master} {count} instances, not standard cells")
    logic_share = share(slvt.get("logic", 0), logic)
    all_share = share(sum(slvt.values()), sum(counts.values()))
    print(f"  SLVT {logic_share:.2f}% of {logic} logic cells, "
          f"{all_share:.2f}% of {sum(counts.values())} with fill, decap and taps")

    verdict = "PASS" if logic_share <= options.limit else "FAIL"
    print(f"slvt share: {verdict}, {options.level} {logic_share:.2f}% of logic cells, at most {options.limit:g}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
