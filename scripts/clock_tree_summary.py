#!/usr/bin/env python3
"""Summary of a clock tree trace written by scripts/clock_tree_trace.tcl."""

import argparse
import csv
import statistics
import sys


def read_trace(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["register", "master", "x_um", "y_um", "arrival_ps", "leaf_net", "levels", "path"]
    if reader.fieldnames != expected:
        sys.exit(f"clock_tree_summary: {path}: header {reader.fieldnames}, expected {expected}")
    rows = []
    for row in reader:
        row["arrival_ps"] = float(row["arrival_ps"])
        row["levels"] = int(row["levels"])
        row["path"] = row["path"].split()
        rows.append(row)
    if not rows:
        sys.exit(f"clock_tree_summary: {path}: no registers")
    return rows


# The trunk's buffers are named core_clk_trunk_N, and the cell right below the last names the subtree.
def subtree(row):
    names = [step.split(":")[0] for step in row["path"]]
    trunk = [index for index, name in enumerate(names) if name.startswith("core_clk_trunk_")]
    if not trunk:
        return "(no trunk)"
    index = trunk[0]
    return names[index - 1] if index > 0 else "(on the hub)"


def kind(row):
    name = row["register"]
    if name.startswith("spare_"):
        return "spare"
    if row["master"].startswith("fakeram"):
        return "sram"
    return "register"


def describe(rows, count):
    arrivals = [row["arrival_ps"] for row in rows]
    low, high = min(arrivals), max(arrivals)
    print(f"registers {len(rows)}, arrival {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps, "
          f"mean {statistics.mean(arrivals):.1f} ps")
    plain = [row["arrival_ps"] for row in rows if kind(row) == "register"]
    if plain:
        print(f"without spares and SRAMs: {len(plain)}, arrival {min(plain):.1f} to {max(plain):.1f} ps, "
              f"skew {max(plain) - min(plain):.1f} ps")
    ordered = sorted(rows, key=lambda row: row["arrival_ps"])
    for title, chosen in (("earliest", ordered[:count]), ("latest", ordered[-count:][::-1])):
        print(f"{title}:")
        for row in chosen:
            print(f"  {row['arrival_ps']:7.1f} {kind(row):8s} {row['register']} at ({row['x_um']}, {row['y_um']}), "
                  f"{row['levels']} levels, subtree {subtree(row)}, leaf {row['path'][0]}")
    groups = {}
    for row in rows:
        groups.setdefault(subtree(row), []).append(row["arrival_ps"])
    print("subtrees below the hub:")
    for name, values in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"  {name}: {len(values)} registers, {min(values):.1f} to {max(values):.1f} ps, "
              f"mean {statistics.mean(values):.1f} ps")
    levels = {}
    for row in rows:
        levels.setdefault(row["levels"], []).append(row["arrival_ps"])
    print("by clock cells above the register:")
    for level, values in sorted(levels.items()):
        print(f"  {level}: {len(values)} registers, {min(values):.1f} to {max(values):.1f} ps, "
              f"mean {statistics.mean(values):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    describe(read_trace(arguments.trace), arguments.count)


if __name__ == "__main__":
    main()
