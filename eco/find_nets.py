#!/usr/bin/env python3
# ECO terms in a routed netlist

import gzip
import re
import sys

# registers of the configuration master, by the bit that the term reads
REGISTERS = {f"a{bit}": f"u_cfg.cap_addr[{bit}]" for bit in range(2, 8)}
REGISTERS.update(to_top="u_cfg.cap_addr[16]", decoding="u_cfg.decoding", write="u_cfg.cap_write")


def word(value):
    return sum(value[f"a{bit}"] << (bit - 2) for bit in range(2, 8))


# the terms of the patched logic, in the RTL's words
TERMS = {
    "top_write": lambda v: v["decoding"] and v["to_top"] and v["write"],
    "not_lane_status": lambda v: word(v) != 0x14,
    "not_id": lambda v: word(v) != 0x17,
    "id_read": lambda v: v["decoding"] and v["to_top"] and word(v) == 0x17,
    "lane_status_word": lambda v: word(v) == 0x14,
    "id_word": lambda v: word(v) == 0x17,
}


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth = 1
            end = cell.end()
            while depth:
                depth += (text[end] == "{") - (text[end] == "}")
                end += 1
            parts = re.split(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', text[cell.end():end])
            outputs = {}
            for index in range(1, len(parts), 2):
                body = parts[index + 1]
                if re.search(r"direction\s*:\s*output", body):
                    found = re.search(r'function\s*:\s*"([^"]+)"', body)
                    if found:
                        outputs[parts[index]] = found.group(1)
            functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z]\w*)\b", r'value["\1"]', expression)


def main():
    # usage: find_nets.py NETLIST OUT.tcl LIBERTY...
    netlist_path, out_path, *liberty_paths = sys.argv[1:]
    functions = liberty_functions(liberty_paths)
    print(f"eco terms: {len(functions)} cells read from {len(liberty_paths)} Liberty files")

    # cells and the nets that they drive
    with open(netlist_path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        name = name.lstrip("\\")
        cells[name] = (master, connections)
        for pin in functions.get(master, {}):
            if pin in connections:
                drivers[connections[pin]] = (name, pin)
    print(f"eco terms: {len(cells)} cells in {netlist_path}")

    # Give each register output its column of a truth table over every
    # value of the registers. The scan flops have QN alone.
    names = list(REGISTERS)
    patterns = 1 << len(names)
    full = (1 << patterns) - 1
    values = {}
    for index, key in enumerate(names):
        register = [cell for cell in cells if cell.startswith(REGISTERS[key] + "$")]
        if len(register) != 1:
            sys.exit(f"eco terms: error: register {REGISTERS[key]} found {len(register)} times")
        master, connections = cells[register[0]]
        if "QN" not in connections:
            sys.exit(f"eco terms: error: register {register[0]} ({master}) has no QN")
        column = sum(1 << pattern for pattern in range(patterns) if not (pattern >> index) & 1)
        values[connections["QN"]] = column

    sequential = ("SDF", "DFF", "ICG", "TIE")

    def evaluate(net, path=()):
        if net in values:
            return values[net]
        values[net] = None
        if net not in drivers or net in path:
            return None
        name, pin = drivers[net]
        master, connections = cells[name]
        if master.startswith(sequential):
            return None
        function = functions[master][pin]
        value = {}
        for input_pin in set(re.findall(r"\b([A-Z]\w*)\b", function)):
            result = evaluate(connections.get(input_pin, ""), path + (net,))
            if result is None:
                return None
            value[input_pin] = result
        values[net] = eval(python_expression(function)) & full
        return values[net]

    for net in list(drivers):
        evaluate(net)

    # nets that equal each term, gate outputs before buffered copies
    chosen = {}
    for term, function in TERMS.items():
        column = 0
        for pattern in range(patterns):
            value = {key: (pattern >> index) & 1 for index, key in enumerate(names)}
            if function(value):
                column |= 1 << pattern
        nets = sorted(net for net, value in values.items() if value == column)
        if not nets:
            print(f"eco terms: no net computes {term}")
            continue
        nets.sort(key=lambda net: cells[drivers[net][0]][0].startswith("BUF"))
        chosen[term] = nets[0]
        master = cells[drivers[nets[0]][0]][0]
        print(f"eco terms: {term} is net {nets[0]} ({master}), {len(nets)} nets in all")

    with open(out_path, "w") as handle:
        handle.write(f"# Generated by eco/find_nets.py from {netlist_path}\n")
        for term, net in chosen.items():
            handle.write(f"set eco_term({term}) {{{net}}}\n")
    print(f"eco terms: wrote {out_path}")


if __name__ == "__main__":
    main()
