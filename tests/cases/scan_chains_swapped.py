#!/usr/bin/env python3
"""Chain list with two neighbouring stages swapped, which the scan shift simulation must fail.

python3 tests/cases/scan_chains_swapped.py build/cts/jialing_hoc.scan_chains.csv /tmp/swapped.csv
python3 scripts/scan_shift_sim.py --db build/cts/jialing_hoc.ordered.odb --chains /tmp/swapped.csv --out /tmp/swapped_sim
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list written by the stitch or order stage")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=700, help="stage swapped with the one after it")
    options = parser.parse_args()

    with open(options.chains, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    found = [index for index, row in enumerate(rows)
             if int(row["chain"]) == options.chain and int(row["position"]) in (options.position, options.position + 1)]
    if len(found) != 2:
        sys.exit(f"chain {options.chain} has no stages {options.position} and {options.position + 1}")
    first, second = found
    rows[first]["instance"], rows[second]["instance"] = rows[second]["instance"], rows[first]["instance"]

    with open(options.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"chain {options.chain}: stages {options.position} and {options.position + 1} swapped")


if __name__ == "__main__":
    main()
