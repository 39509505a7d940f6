#!/usr/bin/env python3
"""One abstract against another, statement for statement, in any pin order.

A block's LEF is read as its lines outside PIN blocks (the MACRO header,
size, site and obstructions, in order) and one block of lines per PIN,
keyed by the pin's name. Two abstracts are equal when both agree in full;
the order in which the writer lists the pins does not count. Exit status
0 when equal, 1 when not, 2 when a file cannot be read as a LEF macro.
"""

import argparse
import sys


def read_lef(path):
    lines = [line.rstrip() for line in open(path) if line.strip()]
    if not any(line.split()[:1] == ["MACRO"] for line in lines):
        raise ValueError("%s: no MACRO statement" % path)
    body = []
    pins = {}
    current = None
    for line in lines:
        words = line.split()
        if current is None and words[:1] == ["PIN"] and len(words) == 2:
            current = words[1]
            if current in pins:
                raise ValueError("%s: pin %s twice" % (path, current))
            pins[current] = [line.strip()]
        elif current is not None:
            pins[current].append(line.strip())
            if words == ["END", current]:
                current = None
        else:
            body.append(line.strip())
    if current is not None:
        raise ValueError("%s: pin %s has no END" % (path, current))
    if not pins:
        raise ValueError("%s: no PIN" % path)
    return body, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        base_body, base_pins = read_lef(args.base)
        new_body, new_pins = read_lef(args.new)
    except (OSError, ValueError) as error:
        print("lef: %s: %s" % (args.level, error))
        return 2
    problems = []
    if base_body != new_body:
        for index, (old, new) in enumerate(zip(base_body, new_body)):
            if old != new:
                problems.append("line %d outside the pins: '%s' against '%s'" % (index + 1, new, old))
                break
        if len(base_body) != len(new_body):
            problems.append("%d lines outside the pins against %d" % (len(new_body), len(base_body)))
    for name in sorted(set(base_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append("pin %s missing" % name)
        elif name not in base_pins:
            problems.append("pin %s added" % name)
        elif base_pins[name] != new_pins[name]:
            problems.append("pin %s differs" % name)
    for problem in problems[:20]:
        print("lef: %s: %s" % (args.level, problem))
    if problems:
        print("lef: %s FAIL, %d differences against %s" % (args.level, len(problems), args.base))
        return 1
    print("lef: %s PASS, %d pins and %d other lines equal to %s" % (args.level, len(new_pins), len(new_body), args.base))
    return 0


if __name__ == "__main__":
    sys.exit(main())
