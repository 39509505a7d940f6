#!/usr/bin/env python3
"""Worst slack of each kind of path that failed at the start, before and after."""

import collections
import csv
import re
import sys
from pathlib import Path


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit("error: %s holds no endpoint" % path)
    return rows


def group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def worst(rows):
    result = collections.defaultdict(lambda: 1e9)
    for row in rows:
        key = (group(row["end"]), row["start_kind"], row["end_kind"])
        result[key] = min(result[key], float(row["slack_ps"]))
    return result


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    start, end = Path(sys.argv[1]), Path(sys.argv[2])
    for level in ("lane", "cluster"):
        print("%s\n%s\n" % (level, "~" * len(level)))
        summary = []
        for mode, corner in (("func", "slow"), ("shift", "slow"), ("func", "fast"), ("shift", "fast")):
            before = read(start / level / ("%s_%s_base.tsv" % (mode, corner)))
            after = read(end / ("%s_1200" % level) / ("%s_%s_base.tsv" % (mode, corner)))
            summary.append([mode, "setup SS" if corner == "slow" else "hold FF",
                            "%.1f" % min(float(row["slack_ps"]) for row in before),
                            "%.1f" % min(float(row["slack_ps"]) for row in after),
                            sum(1 for row in after if float(row["slack_ps"]) < 0)])
        print(table(["mode", "check", "1.1 at 0.833 ns (ps)", "grade (ps)", "grade failing"], summary))
        print()
        before = worst(read(start / level / "func_slow_base.tsv"))
        after = worst(read(end / ("%s_1200" % level) / "func_slow_base.tsv"))
        rows = [[name, "%s to %s" % (first, last), "%.1f" % slack,
                 "%.1f" % after[(name, first, last)] if (name, first, last) in after else "gone"]
                for (name, first, last), slack in sorted(before.items(), key=lambda item: item[1]) if slack < 0]
        print("Kinds of path that failed at the start, func mode, setup at SS:\n")
        print(table(["endpoint register or pin", "path", "1.1 (ps)", "grade (ps)"], rows))
        print()


if __name__ == "__main__":
    main()
