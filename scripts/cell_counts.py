# Cell counts by unit and level

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import netlist

# Units by instance-name prefix, most specific first
UNITS = {
    "slc_lane": [
        ("u_seq.", "sequencer"),
        ("u_regs.", "lane registers"),
        ("u_ucode.", "microcode wrapper"),
        ("u_dp.u_rf.", "register file"),
        ("u_dp.u_cmac.", "complex MAC and ALU"),
        ("u_dp.u_sport.u_sbuf", "stream buffer wrappers"),
        ("u_dp.u_sport.u_queue.", "output queue"),
        ("u_dp.u_sport.", "stream port"),
        ("u_dp.", "issue and operand stages"),
    ],
    "slc_cluster": [
        ("u_switch.g_ingress", "switch ingress and crossbar input"),
        ("u_switch.g_egress", "switch crossbar output and egress"),
        ("u_bcast.", "broadcast fan-out"),
        ("u_apb.", "APB slave"),
        ("u_cfg.", "configuration bus and top registers"),
        ("u_rst.", "reset control"),
    ],
}
PORTS = "ports"
LANE_PINS = "lane pins"

# Cells that the layout flow adds, by instance-name prefix
ADDED = [
    ("remap", "logic rebuilt by timing repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_out_", "scan output cells"),
    ("clkbuf_", "clock tree buffers"),
    ("clkload", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("rebuffer", "buffers of timing-driven placement"),
    ("load_slew", "slew and wire-length repair buffers"),
    ("max_length", "slew and wire-length repair buffers"),
    ("split", "slew and wire-length repair buffers"),
    ("wire", "slew and wire-length repair buffers"),
    ("spare_", "spare cells"),
]
ADDED_ORDER = [
    "logic rebuilt by timing repair",
    "tie cells split per load",
    "port buffers",
    "scan output cells",
    "clock tree buffers",
    "buffers of timing-driven placement",
    "slew and wire-length repair buffers",
    "hold buffers",
    "spare cells",
]
PHYSICAL_ORDER = ["decap", "filler", "taps at row ends", "taps in rows"]


def fail(text):
    print(f"error: {text}")
    print("cell counts: FAIL")
    sys.exit(1)


# Read each LEF macro's class, area and output pins.
def read_lef(paths):
    classes = {}
    areas = {}
    outputs = {}
    for path in paths:
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        found = 0
        for name, body in re.findall(r"(?ms)^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text):
            head = re.split(r"(?m)^\s*PIN\s", body)[0]
            match = re.search(r"(?m)^\s*CLASS\s+([^;]+);", head)
            if not match:
                fail(f"{path}: macro {name} has no class")
            classes[name] = " ".join(match.group(1).split())
            size = re.search(r"(?m)^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head)
            if not size:
                fail(f"{path}: macro {name} has no size")
            areas[name] = float(size.group(1)) * float(size.group(2))
            outputs[name] = set()
            for pin, pin_body in re.findall(r"(?ms)^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body):
                if re.search(r"(?m)^\s*DIRECTION\s+OUTPUT", pin_body):
                    outputs[name].add(pin)
            found += 1
        if not found:
            fail(f"{path}: no macros")
    return classes, areas, outputs


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        return netlist.read(path)
    except netlist.NetlistError as error:
        fail(str(error))


def unit_of(name, rules):
    for prefix, unit in rules:
        if name.startswith(prefix):
            return unit
    return None


# Give each synthesised cell a unit. Registers, clock gates and macros carry
# their hierarchy in their names. A cell without one is counted with the
# unit whose named cells it feeds, nearest first. A cell that feeds only
# ports or lane pins, such as the inverter behind a flop's QN output, is
# counted with the unit that feeds it.
def attribute(module, rules, classes, outputs):
    drivers = {}
    loads = defaultdict(list)
    inputs = {}
    results = {}
    units = {}
    blocks = []
    for instance in module.instances:
        if instance.master not in outputs:
            fail(f"{instance.name}: no LEF macro {instance.master}")
        inputs[instance.name] = []
        results[instance.name] = []
        for pin, bits in instance.pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if pin in outputs[instance.master]:
                    drivers[bit] = instance
                    results[instance.name].append(bit)
                else:
                    loads[bit].append(instance)
                    inputs[instance.name].append(bit)
        if instance.name.startswith("_"):
            continue
        unit = unit_of(instance.name, rules)
        if unit is None and classes[instance.master] == "BLOCK":
            blocks.append(instance.name)
        elif unit is None:
            fail(f"{instance.name}: no unit for this name")
        else:
            units[instance.name] = unit

    def spread(seeds, step, pins):
        frontier = seeds
        while frontier:
            reached = defaultdict(Counter)
            for bit, unit in frontier:
                for instance in step(bit):
                    if instance.name not in units:
                        reached[instance.name][unit] += 1
            frontier = []
            for name, votes in sorted(reached.items()):
                unit = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                units[name] = unit
                frontier.extend((bit, unit) for bit in pins[name])

    # walk back from the named cells' inputs
    seeds = [(bit, unit) for name, unit in units.items() for bit in inputs[name]]
    spread(seeds, lambda bit: [drivers[bit]] if bit in drivers else [], inputs)

    # walk forward from every counted cell and from the ports and lanes
    seeds = [(bit, unit) for name, unit in units.items() for bit in results[name]]
    seeds += [(bit, PORTS) for bit in netlist.port_bits(module, "input")]
    seeds += [(bit, LANE_PINS) for name in blocks for bit in results[name]]
    spread(seeds, lambda bit: loads.get(bit, []), results)

    for name in blocks:
        units[name] = "block"
    missing = [instance.name for instance in module.instances if instance.name not in units]
    if missing:
        fail(f"{len(missing)} cells reach no unit, {missing[0]} first")
    return units, {instance.name: instance for instance in module.instances}


def kind_of_register(master):
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"S?DF", master):
        return "registers"
    return "logic"


def count_level(build, level, classes, areas, outputs):
    synth_path = os.path.join(build, level, "1_synth.v")
    final_path = os.path.join(build, level, "final.v")
    print(f"cell counts: {level}, {synth_path} and {final_path}")
    synth = read_netlist(synth_path)
    if synth.name not in UNITS:
        fail(f"{synth_path}: no units for module {synth.name}")
    rules = UNITS[synth.name]
    units, cells = attribute(synth, rules, classes, outputs)

    # synthesised cells by unit
    table = defaultdict(Counter)
    for name, unit in units.items():
        master = cells[name].master
        if classes[master] != "BLOCK":
            table[unit][kind_of_register(master)] += 1
            table[unit]["synthesised"] += 1
            table[unit]["synthesised area"] += areas[master]

    # routed cells by unit or by what the flow added
    final = read_netlist(final_path)
    added = defaultdict(Counter)
    physical = defaultdict(Counter)
    blocks = Counter()
    unknown = []
    for instance in final.instances:
        if instance.master not in classes:
            fail(f"{instance.name}: no LEF macro {instance.master}")
        lef_class = classes[instance.master]
        area = areas[instance.master]
        if lef_class == "BLOCK":
            blocks[instance.master] += 1
            continue
        if lef_class == "CORE SPACER":
            row = physical["decap" if instance.master.startswith("DECAP") else "filler"]
        elif lef_class == "CORE WELLTAP":
            row = physical["taps at row ends" if instance.name.startswith("PHY_EDGE_ROW") else "taps in rows"]
        elif instance.name in units:
            table[units[instance.name]]["placed"] += 1
            table[units[instance.name]]["placed area"] += area
            continue
        elif unit_of(instance.name, ADDED):
            row = added[unit_of(instance.name, ADDED)]
        elif lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
            row = added["tie cells split per load"]
        else:
            unknown.append(instance.name)
            continue
        row["cells"] += 1
        row["area"] += area
    if unknown:
        fail(f"{len(unknown)} routed cells of unknown origin, {unknown[0]} first")
    return {"module": synth.name, "rules": rules, "table": table, "added": added,
            "physical": physical, "blocks": blocks}


def print_level(level):
    module = level["module"]
    table = level["table"]
    order = list(dict.fromkeys([unit for _, unit in level["rules"]] + [PORTS, LANE_PINS]))
    print(f"\n{module}: synthesised and placed logic by unit")
    print(f"  {'unit':<38} {'flops':>6} {'gates':>6} {'logic':>6} {'synth':>7} {'um2':>8} {'placed':>7} {'um2':>8}")
    total = Counter()
    for unit in order + ["all units"]:
        row = total if unit == "all units" else table.get(unit)
        if not row:
            continue
        print(f"  {unit:<38} {row['registers']:>6} {row['clock gates']:>6} {row['logic']:>6} "
              f"{row['synthesised']:>7} {row['synthesised area']:>8.1f} {row['placed']:>7} {row['placed area']:>8.1f}")
        if unit != "all units":
            total.update(row)

    print(f"\n{module}: placed cells by origin")
    print(f"  {'origin':<38} {'cells':>7} {'um2':>8}")
    print(f"  {'logic of synthesis':<38} {total['placed']:>7} {total['placed area']:>8.1f}")
    placed = total["placed"]
    area = total["placed area"]
    for kind in ADDED_ORDER:
        row = level["added"].get(kind)
        if row:
            print(f"  {kind:<38} {row['cells']:>7} {row['area']:>8.1f}")
            placed += row["cells"]
            area += row["area"]
    print(f"  {'placed cells':<38} {placed:>7} {area:>8.1f}")
    for kind in PHYSICAL_ORDER:
        row = level["physical"][kind]
        print(f"  {kind + ', not counted':<38} {row['cells']:>7} {row['area']:>8.1f}")
    for master, count in sorted(level["blocks"].items()):
        print(f"  {master + ', not counted':<38} {count:>7}")
    return total["synthesised"], placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder with lane/ and cluster/")
    parser.add_argument("--lefs", required=True, help="LEF files of the cells, macros and the lane")
    parser.add_argument("--lane-master", default="slc_lane")
    options = parser.parse_args()

    classes, areas, outputs = read_lef(options.lefs.split())
    lane = count_level(options.build, "lane", classes, areas, outputs)
    top = count_level(options.build, "cluster", classes, areas, outputs)
    lane_synth, lane_placed = print_level(lane)
    top_synth, top_placed = print_level(top)

    # both levels
    lanes = top["blocks"][options.lane_master]
    if not lanes:
        fail(f"no {options.lane_master} in the top")
    print(f"\nboth levels at {lanes} lanes")
    print(f"  {'level':<38} {'synth':>7} {'placed':>7}")
    print(f"  {'lane':<38} {lane_synth:>7} {lane_placed:>7}")
    print(f"  {'top':<38} {top_synth:>7} {top_placed:>7}")
    print(f"  {f'{lanes} lanes and top':<38} {lanes * lane_synth + top_synth:>7} "
          f"{lanes * lane_placed + top_placed:>7}")
    print("cell counts: done")


if __name__ == "__main__":
    main()
