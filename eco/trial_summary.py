#!/usr/bin/env python3
# Table of the ECO's spare group trial

import csv
import glob
import os
import sys

HOLD_FLOOR_PS = 10.0


def main():
    folder = sys.argv[1]
    rows = []
    for path in sorted(glob.glob(os.path.join(folder, "*.tsv"))):
        with open(path) as handle:
            rows += list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("trial: no rows in " + folder)
    runs = sorted({(row["mode"], row["corner"], row["check"]) for row in rows})
    if len(runs) != 4:
        sys.exit(f"trial: {len(runs)} of 4 mode and corner runs found")
    slack = {(row["mode"], row["corner"], row["candidate"], row["register"]): float(row["slack_ps"]) for row in rows}
    distance = {row["candidate"]: float(row["distance_um"]) for row in rows}
    registers = sorted({row["register"] for row in rows})
    candidates = sorted({row["candidate"] for row in rows if row["candidate"].startswith("group_")})

    # Predict the extracted slack of each candidate from the change that the
    # placement estimate gives against the base.
    def predicted(mode, corner, candidate, register):
        base = slack[(mode, corner, "base_extracted", register)]
        return base + slack[(mode, corner, candidate, register)] - slack[(mode, corner, "base_estimated", register)]

    print("Spare group trial on the routed 2.0 top")
    print("=======================================")
    print()
    print("Slack in ps at each changed register, base with extracted wires, each group")
    print("predicted as the base's extracted slack plus the change that the placement")
    print("estimate gives. Setup at the slow corner, hold at the fast one.")
    print()
    best = {}
    for register in registers:
        print(f"``{register}``")
        print()
        header = ["group", "um"] + [f"{'setup' if check == 'max' else 'hold'} {mode}" for mode, corner, check in runs]
        widths = [10, 6] + [11] * len(runs)
        line = " ".join("=" * width for width in widths)
        table = [["base", "-"] + [f"{slack[(mode, corner, 'base_extracted', register)]:+.1f}" for mode, corner, check in runs]]
        for candidate in candidates:
            values = {run: predicted(run[0], run[1], candidate, register) for run in runs}
            table.append([candidate.replace("group_", ""), f"{distance[candidate]:.1f}"] + [f"{values[run]:+.1f}" for run in runs])

            # Choose by the worst setup slack among groups that keep the
            # hold margin.
            setup = min(value for run, value in values.items() if run[2] == "max")
            hold = min(value for run, value in values.items() if run[2] == "min")
            if hold >= HOLD_FLOOR_PS and (register not in best or setup > best[register][1]):
                best[register] = (candidate, setup, hold)
        print(line)
        print(" ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
        print(line)
        for row in table:
            print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        print(line)
        print()
    for register in registers:
        if register not in best:
            print(f"trial: no group keeps {HOLD_FLOOR_PS} ps of hold at {register}")
            sys.exit(1)
        candidate, setup, hold = best[register]
        print(f"trial: best group for {register}: {candidate.replace('group_', '')}, "
              f"setup {setup:+.1f} ps, hold {hold:+.1f} ps")


if __name__ == "__main__":
    main()
