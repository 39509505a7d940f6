# Read path levels behind the SRAM macros

import argparse
import gzip
import re
import sys

import netlist

GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def buffer_or_inverter(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def fail(text):
    print(f"error: {text}")
    print("read levels: FAIL")
    sys.exit(1)


# Keep the pins, their directions and functions, and whether the cell holds
# state, from each cell of a Liberty file.
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as channel:
            text = channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    found = 0
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
                cell_depth = depth
                found += 1
            elif cell and depth == cell_depth + 1 and kind in ("pin", "bus", "bundle"):
                pin = name
                pin_depth = depth
            elif cell and depth == cell_depth + 1 and kind in STATE_GROUPS:
                cell.sequential = True
        elif cell:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell" and depth == cell_depth + 1:
                    cell.sequential = True
                elif pin and depth == pin_depth + 1 and key == "direction":
                    cell.pins[pin] = value
                elif pin and depth == pin_depth + 1 and key == "function":
                    cell.functions[pin] = value
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    if depth != 0:
        fail(f"{path}: unbalanced braces")
    if not found:
        fail(f"{path}: no cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--macros", required=True, help="masters of the SRAM macros")
    parser.add_argument("--count", type=int, help="number of macro instances expected")
    parser.add_argument("--limit", type=int, default=6)
    options = parser.parse_args()

    # cells
    cells = {}
    libs = options.libs.split()
    for lib in libs:
        read_liberty(lib, cells)
    print(f"read levels: {len(cells)} cells from {len(libs)} Liberty files")
    macros = options.macros.split()
    for master in macros:
        if master not in cells or not cells[master].outputs():
            fail(f"no Liberty cell with outputs for macro {master}")

    # netlist
    try:
        module = netlist.read(options.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    print(f"read levels: {options.netlist}, module {module.name}, {len(module.instances)} instances")

    # Join nets that an assignment connects.
    alias = {}

    def net_of(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        if left is not None and right is not None and net_of(left) != net_of(right):
            alias[net_of(left)] = net_of(right)

    # loads and outputs of every net
    loads = {}
    outputs = {}
    unconnected = 0
    for number, instance in enumerate(module.instances):
        cell = cells.get(instance.master)
        if cell is None:
            if any(instance.pins.values()):
                fail(f"{instance.name}: no Liberty cell {instance.master}")
            unconnected += 1
            continue
        outputs[number] = []
        for pin, bits in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                fail(f"{instance.name}: {instance.master} has no pin {pin}")
            if direction not in ("input", "output"):
                fail(f"{instance.name}: pin {pin} is {direction}")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "input":
                    loads.setdefault(net_of(bit), []).append((number, pin))
                else:
                    outputs[number].append(net_of(bit))
    ports = {net_of(bit) for bit in netlist.port_bits(module, "output")}
    print(f"read levels: {unconnected} instances without Liberty cell or connection (fill, decap, taps)")

    # Give the longest path from a net to a register, macro or output port as
    # (levels, cells on it, endpoint, most cells other than buffers and
    # inverters on any path), or None where it reaches none.
    def longer(first, second):
        if first is None or second is None:
            return first or second
        chosen = first if first[0] >= second[0] else second
        return (*chosen[:3], max(first[3], second[3]))

    longest = {}
    active = set()
    sys.setrecursionlimit(100000)

    def walk(net):
        if net in longest:
            return longest[net]
        if net in active:
            fail(f"combinational loop through net {net}")
        active.add(net)
        best = (0, [], f"output {net}", 0) if net in ports else None
        for number, pin in loads.get(net, []):
            instance = module.instances[number]
            cell = cells[instance.master]
            if cell.sequential or instance.master in macros:
                best = longer(best, (0, [], f"{instance.name}/{pin} ({instance.master})", 0))
                continue
            logic = 0 if cell.buffer_or_inverter() else 1
            for output in outputs[number]:
                after = walk(output)
                if after is not None:
                    best = longer(best, (after[0] + 1, [number] + after[1], after[2], after[3] + logic))
        active.discard(net)
        longest[net] = best
        return best

    # each macro
    found = [instance for instance in module.instances if instance.master in macros]
    if not found:
        fail(f"no instance of {' '.join(macros)} in {options.netlist}")
    if options.count is not None and len(found) != options.count:
        fail(f"{len(found)} macro instances, expected {options.count}")
    worst = 0
    failures = 0
    for instance in sorted(found, key=lambda instance: instance.name):
        cell = cells[instance.master]
        data = []
        for pin in cell.outputs():
            bits = instance.pins.get(pin, [])
            for index, bit in enumerate(bits):
                if bit is not None:
                    data.append((f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin, bit))
        best = None
        reached = 0
        for pin, bit in data:
            result = walk(net_of(bit))
            if result is None:
                continue
            reached += 1
            if best is None or result[0] > best[0]:
                start = pin
            best = longer(best, result)
        pins = " ".join(cell.outputs())
        if best is None:
            print(f"{instance.name} {instance.master} {pins}: no data output reaches a register or port")
            failures += 1
            continue
        levels, path, end, logic = best
        steps = [f"{module.instances[number].name} ({module.instances[number].master})" for number in path]
        verdict = "ok" if levels <= options.limit else "FAIL"
        print(f"{instance.name} {instance.master} {pins} {reached}/{len(data)} bits: "
              f"{levels} levels, {logic} without buffers and inverters, {verdict}: "
              + " -> ".join([start] + steps + [end]))
        worst = max(worst, levels)
        if levels > options.limit:
            failures += 1

    if failures:
        print(f"read levels: FAIL, {failures} of {len(found)} macros, worst {worst} levels, at most {options.limit}")
        sys.exit(1)
    print(f"read levels: PASS, {len(found)} macros, worst {worst} levels, at most {options.limit}")


if __name__ == "__main__":
    main()
