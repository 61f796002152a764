#!/usr/bin/env python3
"""Spare map of release 1.2: the spare map of the ECO's final layout, with each used spare's function."""

import csv
import sys

MAP_COLUMNS = ["instance", "master", "class", "island", "x_um", "y_um", "clock_net"]
TABLE_COLUMNS = ["instance", "master", "function", "pin", "net"]


def read_rows(path, columns):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if not rows or rows[0] != columns:
        sys.exit(f"eco_spare_map: {path} does not start with the columns {','.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            sys.exit(f"eco_spare_map: {path}, row {number} has {len(row)} fields: {','.join(row)}")
    return rows[1:]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_spare_map.py SPARE_MAP PATCH_TABLE OUTPUT")
    spare_map, patch_table, output = sys.argv[1:]
    spares = read_rows(spare_map, MAP_COLUMNS)
    masters = {row[0]: row[1] for row in spares}

    # one function per used spare, on the master that the map places there
    functions = {}
    for instance, master, function, _, _ in read_rows(patch_table, TABLE_COLUMNS):
        if instance not in masters:
            sys.exit(f"eco_spare_map: {instance} of the patch table is not in the spare map")
        if master != masters[instance]:
            sys.exit(f"eco_spare_map: {instance} is {master} in the patch table and {masters[instance]} in the map")
        if functions.setdefault(instance, function) != function:
            sys.exit(f"eco_spare_map: {instance} has two functions in the patch table")
    if not functions:
        sys.exit(f"eco_spare_map: no spare used in {patch_table}")

    with open(output, "w", newline="") as handle:
        handle.write("# Spare cells of jialing_hoc in release 1.2, written by flow/scripts/eco_spare_map.py from the "
                     "spare map of the ECO's final layout and the ECO's patch table\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(MAP_COLUMNS + ["function"])
        for row in spares:
            writer.writerow(row + [functions.get(row[0], "")])
    print(f"spare map: {len(spares)} cells, {len(functions)} used by the ECO, in {output}")


if __name__ == "__main__":
    main()
