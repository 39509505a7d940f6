# Power breakdown by kind and unit

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

import netlist

# Units by instance-name pattern, first match wins. Registers, clock gates
# and macros carry their hierarchy in their names. The multipliers are the
# partial-product rows (m2_rows) and the registers after the reduction
# tree (m3 sum and carry).
UNITS = {
    "slc_lane": [
        (r"u_seq\.", "sequencer"),
        (r"u_dp\.u_rf\.", "register file"),
        (r"u_dp\.u_cmac\.(m2_rows_|m3_[iq]_(sum|carry))", "multipliers"),
        (r"u_dp\.u_cmac\.", "accumulators and ALU"),
        (r"u_dp\.u_sport\.u_queue\.", "output queue"),
        (r"u_dp\..*skid", "skid buffers"),
        (r"u_dp\.u_sport\.", "stream port and address generator"),
        (r"u_regs\.", "lane registers"),
        (r"u_ucode\.", "microcode memory"),
        (r"u_dp\.", "issue and operand stages"),
    ],
    "slc_cluster": [
        (r"u_switch\..*skid", "switch skid buffers"),
        (r"u_switch\.g_ingress", "switch ingress stages"),
        (r"u_switch\.g_egress\[\d+\]\.u_route\.u_stage\.", "switch egress stages"),
        (r"u_switch\.", "switch routing"),
        (r"u_bcast\.", "broadcast"),
        (r"u_apb\.", "APB block"),
        (r"u_cfg\.u_regs\.", "top registers"),
        (r"u_cfg\.", "configuration master"),
        (r"u_rst\.", "reset control"),
        (r"g_lane\[\d+\]\.", "lane inputs"),
    ],
}
OUTPUT_PORTS = "output ports"
NO_ENDPOINT = "no endpoint"

# output pins of the kit's cells and of its RAM macros
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
RAM_OUTPUTS = {"rd_out"}

KINDS = [
    "clock tree buffers",
    "clock gates",
    "flip-flops",
    "hold buffers",
    "SRAM macros, Liberty",
    "combinational logic",
    "port buffers",
    "spare cells",
    "fillers, decaps and taps",
    "hardened blocks",
]
TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class BreakdownError(Exception):
    pass


def progress(text):
    print(f"power breakdown: {text}", file=sys.stderr, flush=True)


def read_json(path):
    try:
        with open(path) as channel:
            return json.load(channel)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")


# configuration

def merge(into, extra, path):
    for key, value in extra.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, path)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif into[key] != value:
            raise BreakdownError(f"{path}: {key} is set twice")


def read_config(path, defines):
    try:
        with open(path, "rb") as channel:
            config = tomllib.load(channel)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    includes = config.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(included, {}), path)
    config.setdefault("vars", {}).update(defines)
    return config


def expand(config, text):
    return re.sub(r"\$(\w+)", lambda match: str(config["vars"].get(match.group(1), match.group(0))), text)


# Give the power that sign-off adds to each instance of a macro: the
# configured macro_mw, else a hardened block's own run.
def macro_additions(config):
    additions = {}
    for name, value in config.get("power", {}).get("macro_mw", {}).items():
        additions[name] = (float(value), "power.macro_mw")
    for macro in config.get("macro", []):
        if macro["name"] in additions or "report" not in macro:
            continue
        report_path = expand(config, macro["report"])
        report = read_json(report_path)
        figure = report.get("figures", {}).get("power_mw")
        if figure is None:
            raise BreakdownError(f"{report_path}: no power_mw")
        additions[macro["name"]] = (float(figure), report_path)
    return additions


# sign-off results

def read_report(folder):
    report = read_json(os.path.join(folder, "report.json"))
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        raise BreakdownError(f"{folder}/report.json: the power check did not pass")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise BreakdownError(f"{folder}/report.json: no power_mw")
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    if lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path}: the header is not {' '.join(HEADER)}")
    if lines[-1] != "":
        raise BreakdownError(f"{path}: the last line is cut off")
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields in place of 6")
        try:
            values = [float(field) * 1000.0 for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: a power that is not a number")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise BreakdownError(f"{path}:{number}: the total is not the sum of its parts")
        rows[fields[0]] = (fields[1], values)
    return rows


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as channel:
            for line in channel:
                match = pattern.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    activity[name] = float(match.group(2))
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise BreakdownError(f"{path}: a toggle rate that is not a number")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


# netlist

def is_flop(master):
    return re.match(r"S?DFF|SDF", master) is not None


def is_physical(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


def is_ram(master):
    return master.startswith("fakeram")


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


class Design:
    def __init__(self, path, blocks):
        progress(f"reading {path}")
        try:
            self.module = netlist.read(path)
        except netlist.NetlistError as error:
            raise BreakdownError(str(error))
        if self.module.name not in UNITS:
            raise BreakdownError(f"{path}: no units for module {self.module.name}")
        self.rules = UNITS[self.module.name]
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.block_outputs = blocks
        self.drivers = {}
        self.loads = defaultdict(list)
        # Take each assigned net as the net that drives it.
        alias = {left: right for left, right in self.module.assigns if right is not None}
        self.outputs = {alias.get(bit, bit) for bit in netlist.port_bits(self.module, "output")}
        self.inputs = set(netlist.port_bits(self.module, "input"))
        for instance in self.module.instances:
            for pin, bits in instance.pins.items():
                bits[:] = [alias.get(bit, bit) for bit in bits]
                for bit in bits:
                    if bit is None:
                        continue
                    if self.is_output(instance, pin):
                        if bit in self.drivers or bit in self.inputs:
                            raise BreakdownError(f"{path}: net {bit} has two drivers")
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))

        # A read net without a driver means a cell whose output pin is not known here.
        for bit, loads in self.loads.items():
            if bit not in self.drivers and bit not in self.inputs:
                instance, pin = loads[0]
                raise BreakdownError(f"{path}: net {bit} at {instance.name}/{pin} has no driver")
        self.trace_clocks()

    def is_output(self, instance, pin):
        if is_ram(instance.master):
            return pin in RAM_OUTPUTS
        if instance.master in self.block_outputs:
            return pin in self.block_outputs[instance.master]
        return pin in CELL_OUTPUTS

    # Follow each clock port through buffers and clock gates to the clock
    # pins, giving each clock net its root port.
    def trace_clocks(self):
        self.clock_root = {}
        self.tree = set()
        self.clock_ports = []
        for root in sorted(self.inputs):
            nets = {}
            cells = set()
            sinks = 0
            frontier = [root]
            while frontier:
                net = frontier.pop()
                if net in nets:
                    continue
                nets[net] = root
                for instance, pin in self.loads[net]:
                    if instance.master.startswith("ICG") and pin == "CLK":
                        sinks += 1
                        frontier.extend(bit for bit in instance.pins["GCLK"] if bit)
                    elif pin in ("CLK", "clk"):
                        sinks += 1
                    elif pin == "A" and set(instance.pins) == {"A", "Y"}:
                        cells.add(instance.name)
                        frontier.extend(bit for bit in instance.pins["Y"] if bit)
            if sinks:
                self.clock_ports.append(root)
                self.clock_root.update(nets)
                self.tree |= cells

    def kind(self, instance):
        name, master = instance.name, instance.master
        if is_physical(master):
            return "fillers, decaps and taps"
        if name.startswith("spare_"):
            return "spare cells"
        if master in self.block_outputs:
            return "hardened blocks"
        if is_ram(master):
            return "SRAM macros, Liberty"
        if master.startswith("ICG"):
            return "clock gates"
        if is_flop(master):
            return "flip-flops"
        if name in self.tree:
            return "clock tree buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"(input|output)\d+$", name):
            return "port buffers"
        return "combinational logic"

    def endpoint_unit(self, instance):
        unit = unit_of(instance.name, self.rules)
        if unit is None:
            raise BreakdownError(f"{instance.name} ({instance.master}): no unit for this name")
        return unit

    # Give each combinational cell the set of units whose registers, clock
    # gates, macros or output ports its output reaches through other cells
    # that are neither of these nor clock tree buffers.
    def reach(self, kinds, units):
        index = {unit: number for number, unit in enumerate(units)}
        stops = {"flip-flops", "clock gates", "SRAM macros, Liberty", "hardened blocks"}
        reached = {}
        state = {}
        for start in self.module.instances:
            if kinds[start.name] in stops or start.name in reached:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    mask = 0
                    for bit in self.output_bits(instance):
                        if bit in self.outputs:
                            mask |= 1 << index[OUTPUT_PORTS]
                        for load, pin in self.loads[bit]:
                            kind = kinds[load.name]
                            if kind in stops:
                                if pin not in ("CLK", "clk"):
                                    mask |= 1 << index[self.endpoint_unit(load)]
                            elif kind != "clock tree buffers":
                                mask |= reached[load.name]
                    reached[instance.name] = mask
                    state[instance.name] = "done"
                    continue
                if state.get(instance.name) == "done":
                    continue
                if state.get(instance.name) == "open":
                    raise BreakdownError(f"combinational loop through {instance.name}")
                state[instance.name] = "open"
                stack.append((instance, True))
                for bit in self.output_bits(instance):
                    for load, pin in self.loads[bit]:
                        kind = kinds[load.name]
                        if kind in stops or kind == "clock tree buffers":
                            continue
                        if state.get(load.name) == "open":
                            raise BreakdownError(f"combinational loop through {load.name}")
                        if state.get(load.name) != "done":
                            stack.append((load, False))
        return reached

    def output_bits(self, instance):
        return [bit for pin, bits in instance.pins.items() if self.is_output(instance, pin) for bit in bits if bit]


# Read each hardened block's output pins from its LEF.
def block_outputs(config):
    outputs = {}
    for macro in config.get("macro", []):
        if "lef" not in macro:
            continue
        path = expand(config, macro["lef"])
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error.strerror}")
        pins = set()
        for pin, body in re.findall(r"(?ms)^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text):
            if re.search(r"(?m)^\s*DIRECTION\s+OUTPUT", body):
                pins.add(re.sub(r"\[\d+\]$", "", pin))
        if not pins:
            raise BreakdownError(f"{path}: no output pins of {macro['name']}")
        outputs[macro["name"]] = pins
    return outputs


# tables

def table(columns, rows, align):
    widths = [max(len(str(cell)) for cell in [column] + [row[number] for row in rows if row is not None])
              for number, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for number, cell in enumerate(cells):
            cell = str(cell)
            text.append(cell.ljust(widths[number]) if align[number] == "l" else cell.rjust(widths[number]))
        return " ".join(text).rstrip()

    lines = [rule, line(columns), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
        else:
            lines.append(line(row))
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return "\\-" if value is None else f"{100.0 * value:.1f}"


def breakdown(options):
    config = read_config(options.config, dict(options.define))
    report = read_report(options.folder)
    power_mw = report["figures"]["power_mw"]
    rows = read_instances(options.folder)
    activity = read_activity(options.folder)
    additions = macro_additions(config)
    design = Design(options.netlist, block_outputs(config))

    # instances of the netlist against the power table
    missing = [name for name in design.instances if name not in rows]
    extra = [name for name in rows if name not in design.instances]
    if missing:
        raise BreakdownError(f"{len(missing)} instances have no power row, {missing[0]} first")
    if extra:
        raise BreakdownError(f"{len(extra)} power rows name no instance of the netlist, {extra[0]} first")
    for name, (master, _) in rows.items():
        if master != design.instances[name].master:
            raise BreakdownError(f"{name}: cell {master} in the power table, {design.instances[name].master} in the netlist")
    progress(f"{len(rows)} instances, power_mw {power_mw:.3f}")

    # power by kind
    kinds = {name: design.kind(instance) for name, instance in design.instances.items()}
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in kinds.items():
        entry = by_kind[kind]
        entry[0] += 1
        for number, value in enumerate(rows[name][1]):
            entry[number + 1] += value
    added = defaultdict(lambda: [0, 0.0, ""])
    for instance in design.module.instances:
        if instance.master in additions:
            value, source = additions[instance.master]
            entry = added[instance.master]
            entry[0] += 1
            entry[1] += value
            entry[2] = source
    liberty_total = sum(entry[4] for entry in by_kind.values())
    added_total = sum(entry[1] for entry in added.values())
    total = liberty_total + added_total
    if abs(total - power_mw) > TOLERANCE_MW:
        raise BreakdownError(f"the kinds add up to {total:.3f} mW, the report gives power_mw {power_mw:.3f} mW")

    # combinational logic by unit
    units = list(dict.fromkeys([unit for _, unit in design.rules] + [OUTPUT_PORTS]))
    progress("following combinational cells to their registers")
    reached = design.reach(kinds, units)
    logic = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in kinds.items():
        if kind != "combinational logic":
            continue
        mask = reached[name]
        shares = [unit for number, unit in enumerate(units) if mask >> number & 1] or [NO_ENDPOINT]
        for unit in shares:
            entry = logic[unit]
            entry[0] += 1.0 / len(shares)
            for number, value in enumerate(rows[name][1]):
                entry[number + 1] += value / len(shares)

    # flip-flops and clock gates by unit
    free = {}
    for port in design.clock_ports:
        if port not in activity:
            raise BreakdownError(f"no activity of the clock port {port}")
        free[port] = activity[port]
    flops = defaultdict(lambda: {"flops": 0, "gated": 0, "held": [], "unclocked": 0, "gates": 0, "mw": 0.0})
    for name, kind in kinds.items():
        instance = design.instances[name]
        if kind == "clock gates":
            flops[design.endpoint_unit(instance)]["gates"] += 1
            continue
        if kind != "flip-flops":
            continue
        entry = flops[design.endpoint_unit(instance)]
        entry["flops"] += 1
        entry["mw"] += rows[name][1][3]
        clock_net = instance.pins["CLK"][0]
        root = design.clock_root.get(clock_net)
        if root is None:
            raise BreakdownError(f"{name}: the clock pin is on {clock_net}, which no clock port reaches")
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            raise BreakdownError(f"{name}: no activity of the clock pin")
        if clock < free[root] * (1.0 - 1e-6):
            entry["gated"] += 1
        output = "QN" if "QN" in instance.pins else "Q"
        toggles = activity.get(f"{name}.{output}")
        if toggles is None:
            raise BreakdownError(f"{name}: no activity of {output}")
        if clock > 0.0:
            entry["held"].append(max(0.0, 1.0 - toggles / (clock / 2.0)))
        else:
            entry["unclocked"] += 1

    # run
    power = config.get("power", {})
    design_path = expand(config, config.get("design", ""))
    bench = read_json(design_path).get("bench", {}) if design_path else {}
    window = "the whole run"
    if "from_ns" in power or "to_ns" in power:
        window = f"{power.get('from_ns', 0)} to {power.get('to_ns', 'the end')} ns"
    run_text = next((item["text"] for item in report["checks"]["power"].get("items", [])
                     if item.get("name") == "total"), "")
    workload = re.search(r"on the run (\S+)", run_text)
    print(options.title)
    print("-" * len(options.title))
    print()
    print(f"Sign-off folder ``{options.folder}``, configuration ``{options.config}``, netlist ``{options.netlist}``.")
    print(f"Activity of ``{bench.get('instance', 'dut')}`` on the run "
          f"{workload.group(1) if workload else 'of the workload'} over {window} "
          f"({report['figures'].get('workload_ns', 0):.0f} ns). power_mw {power_mw:.3f} mW.")
    print()

    table_rows = []
    for kind in KINDS:
        if kind not in by_kind:
            continue
        count, internal, switching, leakage, kind_total = by_kind[kind]
        table_rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(kind_total)])
    for master, (count, value, source) in sorted(added.items()):
        table_rows.append([f"{master}, added by sign-off", count, "", "", "", mw(value)])
    table_rows.append(None)
    table_rows.append(["total", sum(entry[0] for entry in by_kind.values()),
                       mw(sum(entry[1] for entry in by_kind.values())),
                       mw(sum(entry[2] for entry in by_kind.values())),
                       mw(sum(entry[3] for entry in by_kind.values())), mw(total)])
    print("Power by kind (mW):")
    print()
    print(table(["kind", "cells", "internal", "switching", "leakage", "total"], table_rows, "lrrrrr"))
    print()
    leakage = sum(entry[3] for entry in by_kind.values())
    print(f"Leakage of all cells is {leakage:.3f} mW. The kinds add up to {total:.3f} mW against power_mw "
          f"{power_mw:.3f} mW.")
    for master, (count, value, source) in sorted(added.items()):
        print(f"Sign-off adds {value / count:.3f} mW to each of the {count} {master} ({source}).")
    print()

    # macros one by one
    macro_rows = []
    for instance in design.module.instances:
        if kinds[instance.name] not in ("SRAM macros, Liberty", "hardened blocks"):
            continue
        internal, switching, leakage, macro_total = rows[instance.name][1]
        addition = additions.get(instance.master, (0.0, ""))[0]
        macro_rows.append([instance.name, instance.master, mw(internal), mw(switching), mw(leakage),
                           mw(macro_total), mw(addition), mw(macro_total + addition)])
    if macro_rows:
        print("Macros (mW): the Liberty power of each instance, and what sign-off adds to it:")
        print()
        print(table(["instance", "cell", "internal", "switching", "leakage", "Liberty", "added", "counted"],
                    macro_rows, "llrrrrrr"))
        print()

    # logic
    logic_total = sum(entry[4] for entry in logic.values())
    print("Combinational logic by unit (mW). Each combinational cell is split equally among the units "
          "whose flip-flops, clock gates, macros or output ports its output reaches through combinational "
          "cells, hold buffers and port buffers; cell counts are the shares.")
    print()
    logic_rows = []
    for unit in units + [NO_ENDPOINT]:
        if unit not in logic:
            continue
        cells, internal, switching, leakage, unit_total = logic[unit]
        logic_rows.append([unit, f"{cells:.0f}", mw(internal), mw(switching), mw(leakage), mw(unit_total),
                           percent(unit_total / logic_total if logic_total else None)])
    logic_rows.append(None)
    logic_rows.append(["combinational logic", by_kind["combinational logic"][0],
                       mw(sum(entry[1] for entry in logic.values())), mw(sum(entry[2] for entry in logic.values())),
                       mw(sum(entry[3] for entry in logic.values())), mw(logic_total), "100.0"])
    print(table(["unit", "cells", "internal", "switching", "leakage", "total", "%"], logic_rows, "lrrrrrr"))
    print()

    # flip-flops
    clocks = ", ".join(f"{port} {free[port] / 2.0:.4g} rising edges per second" for port in design.clock_ports)
    print("Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port "
          f"({clocks}). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over "
          "the unit's flops that see an edge.")
    print()
    flop_rows = []
    for unit in units:
        if unit not in flops:
            continue
        entry = flops[unit]
        held = sum(entry["held"]) / len(entry["held"]) if entry["held"] else None
        gated = entry["gated"] / entry["flops"] if entry["flops"] else None
        flop_rows.append([unit, entry["flops"], entry["gates"], percent(gated), entry["unclocked"],
                          percent(held), mw(entry["mw"])])
    every = [value for entry in flops.values() for value in entry["held"]]
    count = sum(entry["flops"] for entry in flops.values())
    flop_rows.append(None)
    flop_rows.append(["all units", count, sum(entry["gates"] for entry in flops.values()),
                      percent(sum(entry["gated"] for entry in flops.values()) / count if count else None),
                      sum(entry["unclocked"] for entry in flops.values()),
                      percent(sum(every) / len(every) if every else None),
                      mw(sum(entry["mw"] for entry in flops.values()))])
    print(table(["unit", "flops", "gates", "gated %", "no edge", "data held %", "flop mW"], flop_rows, "lrrrrrr"))
    print()
    progress(f"{options.folder}: the kinds add up to {total:.3f} mW, power_mw {power_mw:.3f} mW")


def estimate(options):
    config = read_config(options.top_config, dict(options.define))
    top = read_report(options.top)
    master = read_report(options.master)
    member = read_report(options.member)
    additions = macro_additions(config)
    rows = read_instances(options.top)
    blocks = [name for name, (cell, _) in rows.items() if cell in additions and not is_ram(cell)]
    if not blocks:
        raise BreakdownError(f"{options.top}: no hardened block with a report of its own")
    own = top["figures"]["power_mw"] - sum(additions[rows[name][0]][0] for name in blocks)
    master_mw = master["figures"]["power_mw"]
    member_mw = member["figures"]["power_mw"]
    members = len(blocks) - 1
    result = own + master_mw + members * member_mw
    print(options.title)
    print("-" * len(options.title))
    print()
    print(f"The top's own cells from ``{options.top}``, one master lane from ``{options.master}`` and "
          f"{members} member lanes from ``{options.member}`` (mW):")
    print()
    print(table(["part", "count", "each", "total"], [
        ["top's own cells", 1, mw(own), mw(own)],
        ["master lane", 1, mw(master_mw), mw(master_mw)],
        ["member lanes", members, mw(member_mw), mw(members * member_mw)],
        None,
        ["cluster estimate", "", "", mw(result)],
        [f"cluster power_mw, {len(blocks)} lanes at the master's figure", "", "", mw(top["figures"]["power_mw"])],
    ], "lrrr"))
    print()
    progress(f"cluster estimate {result:.3f} mW against power_mw {top['figures']['power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("breakdown", help="tables of one sign-off folder")
    run.add_argument("folder", help="sign-off folder, such as build/signoff/lane")
    run.add_argument("netlist", help="the level's routed netlist")
    run.add_argument("config", help="the configuration of the run")
    run.add_argument("--title", default="Power breakdown")
    run.add_argument("-D", dest="define", action="append", default=[], type=lambda text: text.split("=", 1),
                     help="an entry of [vars], as given to the run")
    both = commands.add_parser("estimate", help="the top with one master lane and members")
    both.add_argument("top", help="the top's sign-off folder")
    both.add_argument("top_config", help="the top's configuration")
    both.add_argument("master", help="sign-off folder of the master lane")
    both.add_argument("member", help="sign-off folder of a member lane")
    both.add_argument("--title", default="Cluster estimate")
    both.add_argument("-D", dest="define", action="append", default=[], type=lambda text: text.split("=", 1))
    options = parser.parse_args()
    try:
        if options.command == "breakdown":
            breakdown(options)
        else:
            estimate(options)
    except BreakdownError as error:
        print(f"error: {error}", file=sys.stderr)
        print("power breakdown: FAIL", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
