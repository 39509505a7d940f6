#!/usr/bin/env python3
# Sequencer ECO terms in a routed lane netlist

import random
import re
import sys

from find_nets import liberty_functions, python_expression

# registers that the patch reads, by their RTL names
REGISTERS = {"kbuf": "u_seq.ir_kbuf", "loop": "u_seq.ir_loop", "mode_0": "u_regs.mode[0]"}
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
SEQUENTIAL = ("SDF", "DFF", "ICG")
PATTERNS = 4096


def main():
    # usage: seq_nets.py NETLIST OUT.tcl LIBERTY...
    netlist_path, out_path, *liberty_paths = sys.argv[1:]
    functions = liberty_functions(liberty_paths)
    with open(netlist_path) as handle:
        text = handle.read()
    cells = {}
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name.lstrip("\\")] = (master, connections)
    print(f"seq terms: {len(cells)} cells in {netlist_path}")

    loads = {}
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Find each register by its RTL name, which synthesis extends with the
    # flop's kind. The scan flops have QN alone.
    registers = {}
    for key, rtl_name in REGISTERS.items():
        found = [cell for cell in cells if cell.startswith(rtl_name + "$")]
        if len(found) != 1:
            sys.exit(f"seq terms: error: register {rtl_name} found {len(found)} times")
        master, connections = cells[found[0]]
        if "QN" not in connections or "D" not in connections:
            sys.exit(f"seq terms: error: register {found[0]} ({master}) has no QN or D")
        registers[key] = found[0]
    kbuf = registers["kbuf"]
    kbuf_net = cells[kbuf][1]["QN"]
    loop_net = cells[registers["loop"]][1]["QN"]
    mode_net = cells[registers["mode_0"]][1]["QN"]

    # Follow a load through gates to the register, macro and port pins that
    # it reaches.
    def endpoints(name, pin, seen):
        master, connections = cells[name]
        if master.startswith(SEQUENTIAL) or not any(out in connections for out in OUTPUTS):
            return {(name, pin)}
        found = set()
        for out, net in connections.items():
            if out in OUTPUTS and net not in seen:
                seen.add(net)
                for load in loads.get(net, []):
                    found |= endpoints(*load, seen)
        return found

    # Sort the loads of ir_kbuf's output: its own hold path back to its D
    # input stays, the scan chain stays, and the stall term moves. The stall
    # reaches ir_kbuf's D input too, as the enable of every IR register, so
    # only a load that reaches nothing else is the hold path.
    stall_pins = {}

    def sort_loads(net, polarity, depth):
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith(SEQUENTIAL) and pin == "SI":
                print(f"seq terms: {name}.{pin} is the next scan stage, kept")
                continue
            reached = endpoints(name, pin, set())
            if reached == {(kbuf, "D")}:
                print(f"seq terms: {name}.{pin} ({master}) feeds ir_kbuf's own D input alone, kept")
                continue

            # An inverter or buffer that feeds the hold path and the stall
            # alike keeps its input, and its loads are sorted instead.
            out = cells[name][1].get("Y")
            if (kbuf, "D") in reached and master.startswith(("INV", "BUF")) and out and depth < 3 and any(
                endpoints(*load, set()) == {(kbuf, "D")} for load in loads.get(out, [])
            ):
                print(f"seq terms: {name} ({master}) feeds the hold path and the stall, its loads sorted")
                sort_loads(out, {"n": "p", "p": "n"}[polarity] if master.startswith("INV") else polarity, depth + 1)
                continue
            print(f"seq terms: {name}.{pin} ({master}) reaches {len(reached)} endpoints, a stall pin")
            stall_pins[(name, pin)] = polarity

    sort_loads(kbuf_net, "n", 0)
    if not stall_pins:
        sys.exit("seq terms: error: no load of ir_kbuf outside its own hold path")

    # Simulate the logic on random register values. Every register output,
    # port and macro output is a free input; each net holds PATTERNS values
    # as the bits of one integer.
    full = (1 << PATTERNS) - 1
    source = random.Random(1)
    free = {}

    def value(net, override, memo):
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        master = cells[driver[0]][0] if driver else ""
        if not driver or master.startswith(SEQUENTIAL) or driver[1] not in functions.get(master, {}):
            if net not in free:
                free[net] = source.getrandbits(PATTERNS)
            return free[net]
        name, out = driver
        function = functions[master][out]
        inputs = {}
        for pin in sorted(set(re.findall(r"\b([A-Z]\w*)\b", function))):
            if (name, pin) in override:
                inputs[pin] = override[(name, pin)]
            else:
                inputs[pin] = value(cells[name][1].get(pin, ""), override, memo)
        memo[net] = eval(python_expression(function), {"value": inputs}) & full
        return memo[net]

    # The nets after the stall pins, which are all that an edit can change
    downstream = set()
    work = [name for name, _ in stall_pins]
    while work:
        name = work.pop()
        master, connections = cells[name]
        for out, net in connections.items():
            if out in OUTPUTS and net not in downstream and not master.startswith(SEQUENTIAL):
                downstream.add(net)
                work.extend(load for load, _ in loads.get(net, []))
    base = {}
    kbuf_n = value(kbuf_net, {}, base)
    loop_n = value(loop_net, {}, base)
    mode_0 = full ^ value(mode_net, {}, base)

    # The patched term at every stall pin: NOT(ir_kbuf AND (ir_loop OR
    # NOT mode[0])) where the pin reads QN, and its inverse where it reads
    # ir_kbuf itself.
    reference_n = kbuf_n | (loop_n & mode_0)
    reference = {pin: reference_n if polarity == "n" else full ^ reference_n for pin, polarity in stall_pins.items()}
    memo = {net: data for net, data in base.items() if net not in downstream}
    wanted = {net: value(net, reference, dict(memo)) for net in sorted(downstream)}

    # Try the local form, which leaves mode[0] out: NOT(ir_kbuf AND ir_loop)
    # at some of the stall pins, the branch of the master's hold, and the
    # register itself at the others. Take the fewest pins that give the
    # patched logic on every pattern.
    local_n = kbuf_n | loop_n
    pins = sorted(stall_pins)
    chosen = None
    for size in range(1, len(pins) + 1):
        for index in range(1 << len(pins)):
            subset = [pin for bit, pin in enumerate(pins) if index >> bit & 1]
            if len(subset) != size:
                continue
            edit = {pin: local_n if stall_pins[pin] == "n" else full ^ local_n for pin in subset}
            trial = dict(memo)
            if all(value(net, edit, trial) == wanted[net] for net in wanted):
                chosen = subset
                break
        if chosen:
            break
    differs = sum(1 for net in wanted if wanted[net] != base.get(net, value(net, {}, dict(memo))))
    print(f"seq terms: the patch changes {differs} of {len(wanted)} nets after the stall pins on {PATTERNS} patterns")
    if differs == 0:
        sys.exit("seq terms: error: no pattern shows the patch")

    with open(out_path, "w") as handle:
        handle.write(f"# Generated by eco/seq_nets.py from {netlist_path}\n")
        handle.write(f"set eco_term(kbuf_n) {{{kbuf_net}}}\n")
        handle.write(f"set eco_term(loop_n) {{{loop_net}}}\n")
        handle.write(f"set eco_term(mode_0_n) {{{mode_net}}}\n")
        mode_true = sorted(
            cells[name][1]["Y"]
            for name, pin in loads.get(mode_net, [])
            if cells[name][0].startswith("INV") and pin == "A" and "Y" in cells[name][1]
        )
        if mode_true:
            handle.write(f"set eco_term(mode_0) {{{mode_true[0]}}}\n")
        handle.write(f"set eco_anchor {{{kbuf}}}\n")
        handle.write(f"set eco_form {'local' if chosen else 'mode'}\n")
        moved = chosen if chosen else pins
        for polarity, variable in (("n", "eco_moves_n"), ("p", "eco_moves_p")):
            handle.write(f"set {variable} {{\n")
            for name, pin in moved:
                if stall_pins[(name, pin)] == polarity:
                    handle.write(f"    {{{name}}} {pin}\n")
            handle.write("}\n")
    if chosen:
        print(f"seq terms: local form on {', '.join(f'{name}.{pin}' for name, pin in chosen)} "
              f"gives the patched logic on every pattern")
    else:
        print("seq terms: no local form fits, mode[0] joins the term")
    print(f"seq terms: ir_kbuf is net {kbuf_net}, ir_loop {loop_net}; wrote {out_path}")


if __name__ == "__main__":
    main()
