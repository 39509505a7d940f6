#!/usr/bin/env python3
"""Tables of the start timing: failing endpoints by unit and kind, and slack histograms."""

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
    for row in rows:
        row["slack"] = float(row["slack_ps"])
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def register(name):
    """The register or macro pin of an endpoint, with bits and copies as [*]."""
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    folder = Path(sys.argv[1])
    for level in ("lane", "cluster"):
        print("%s\n%s\n" % (level, "-" * len(level)))
        summary = []
        for mode, corner, trial in (("func", "slow", "base"), ("func", "slow", "slvt"), ("shift", "slow", "base"),
                                    ("func", "fast", "base"), ("func", "fast", "slvt"), ("shift", "fast", "base")):
            rows = read(folder / level / ("%s_%s_%s.tsv" % (mode, corner, trial)))
            failing = [row for row in rows if row["slack"] < 0]
            summary.append([mode, "setup SS" if corner == "slow" else "hold FF", "SLVT trial" if trial == "slvt" else "1.1 as routed",
                            len(rows), len(failing), "%.1f" % min(row["slack"] for row in rows),
                            "%.1f" % sum(row["slack"] for row in failing)])
        print(table(["mode", "check", "netlist", "endpoints", "failing", "worst (ps)", "total (ps)"], summary))
        print()

        for trial in ("base", "slvt"):
            rows = read(folder / level / ("func_slow_%s.tsv" % trial))
            groups = collections.defaultdict(list)
            for row in rows:
                if row["slack"] < 0:
                    groups[(register(row["end"]), row["start_kind"], row["end_kind"])].append(row["slack"])
            lines = [[name, "%s to %s" % (start, end), len(values), "%.1f" % min(values)]
                     for (name, start, end), values in sorted(groups.items(), key=lambda item: min(item[1]))]
            print("Failing setup endpoints, func mode, %s:\n" % ("SLVT trial" if trial == "slvt" else "1.1 as routed"))
            print(table(["endpoint register or pin", "path", "endpoints", "worst (ps)"], lines) if lines else "None.")
            print()

        bins = collections.OrderedDict()
        edges = list(range(-150, 201, 25))
        for trial in ("base", "slvt"):
            rows = read(folder / level / ("func_slow_%s.tsv" % trial))
            counts = collections.Counter()
            for row in rows:
                slack = row["slack"]
                if slack >= edges[-1]:
                    counts[edges[-1]] += 1
                else:
                    counts[max(edges[0], 25 * int(slack // 25))] += 1
            bins[trial] = counts
        lines = []
        for edge in edges:
            label = "%d or more" % edge if edge == edges[-1] else ("below %d" % (edge + 25) if edge == edges[0] else "%d to %d" % (edge, edge + 25))
            lines.append([label, bins["base"][edge], bins["slvt"][edge]])
        print("Endpoint setup slack, func mode, SS (ps):\n")
        print(table(["slack (ps)", "1.1 as routed", "SLVT trial"], lines))
        print()
    flat(folder)


def side(name):
    if re.match(r"g_lane\[\d+\]\.u_lane[./]", name):
        return "lane"
    if "/" not in name and "." not in name and "$" not in name:
        return "port"
    return "top"


def flat(folder):
    print("flat cluster\n------------\n")
    for mode, corner in (("func", "slow"), ("func", "fast")):
        path = folder / "checks" / "flat" / ("%s_%s.endpoints.tsv" % (mode, corner))
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            raise SystemExit("error: %s holds no endpoint" % path)
        groups = collections.defaultdict(list)
        for row in rows:
            groups[(side(row["start"]), side(row["end"]))].append(float(row["slack_ps"]))
        lines = [["%s to %s" % key, len(values), sum(1 for value in values if value < 0), "%.1f" % min(values)]
                 for key, values in sorted(groups.items())]
        print("%s mode, %s at %s:\n" % (mode, "setup" if corner == "slow" else "hold", "SS" if corner == "slow" else "FF"))
        print(table(["path", "endpoints", "failing", "worst (ps)"], lines))
        print()


if __name__ == "__main__":
    main()
