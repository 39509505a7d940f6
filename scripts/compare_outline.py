#!/usr/bin/env python3
"""Outline, pins and block places of one layout against another."""

import argparse
import fnmatch
import re
import sys


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


def read_def(path, blocks):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise ValueError("%s: no DIEAREA" % path)
    pins = {}
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        words = entry.split()
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[words[0]] = (direction.group(1) if direction else "", tuple(shapes), tuple(places))
    places = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if not any(fnmatch.fnmatch(words[2], pattern) for pattern in blocks):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        places[words[1]] = (words[2], place.groups() if place else None)
    return " ".join(die.group(1).split()), pins, places


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        raise ValueError("%s: no MACRO %s" % (path, macro))
    body = body.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        pins[name] = (direction.group(1) if direction else "", tuple(sorted(shapes)))
    return size.groups() if size else None, pins


def compare(kind, base, grade, differences):
    for name in sorted(set(base) | set(grade)):
        if name not in grade:
            differences.append("%s %s: only in the base" % (kind, name))
        elif name not in base:
            differences.append("%s %s: only in the grade" % (kind, name))
        elif base[name] != grade[name]:
            differences.append("%s %s: %s against %s" % (kind, name, grade[name], base[name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro", required=True, help="the level's top, as its LEF names it")
    parser.add_argument("--blocks", default="fakeram7_* slc_lane", help="masters whose places must match")
    parser.add_argument("base_def")
    parser.add_argument("grade_def")
    parser.add_argument("base_lef")
    parser.add_argument("grade_lef")
    args = parser.parse_args()
    blocks = args.blocks.split()

    differences = []
    try:
        base_die, base_pins, base_places = read_def(args.base_def, blocks)
        grade_die, grade_pins, grade_places = read_def(args.grade_def, blocks)
        base_size, base_lef_pins = read_lef(args.base_lef, args.macro)
        grade_size, grade_lef_pins = read_lef(args.grade_lef, args.macro)
    except (OSError, ValueError) as error:
        print("outline: %s: error: %s" % (args.level, error))
        print("outline: %s FAIL" % args.level)
        return 1

    print("outline: %s: die %s, %d pins, %d blocks placed, LEF %s by %s with %d pins"
          % (args.level, grade_die, len(grade_pins), len(grade_places), grade_size[0], grade_size[1], len(grade_lef_pins)))
    if base_die != grade_die:
        differences.append("die %s against %s" % (grade_die, base_die))
    if base_size != grade_size:
        differences.append("LEF size %s against %s" % (grade_size, base_size))
    compare("DEF pin", base_pins, grade_pins, differences)
    compare("block", base_places, grade_places, differences)
    compare("LEF pin", base_lef_pins, grade_lef_pins, differences)
    if not base_pins or not base_lef_pins:
        differences.append("no pins read")

    for line in differences[:20]:
        print("outline: %s: %s" % (args.level, line))
    if differences:
        print("outline: %s FAIL, %d differences" % (args.level, len(differences)))
        return 1
    print("outline: %s PASS, die, %d DEF pins, %d block places and %d LEF pins equal to the base"
          % (args.level, len(grade_pins), len(grade_places), len(grade_lef_pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
