#!/usr/bin/env python3
"""Chain list with a spare flop put at the end of one chain, which the scan shift simulation must fail.

python3 tests/cases/scan_chains_spare.py build/cts/jialing_hoc.scan_chains.csv build/place/jialing_hoc.spares_plan.csv /tmp/spare.csv
python3 scripts/scan_shift_sim.py --db build/final/jialing_hoc.odb --chains /tmp/spare.csv --out /tmp/spare_sim
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list written by the order stage")
    parser.add_argument("plan", help="spare plan written by the spare stage")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    options = parser.parse_args()

    with open(options.chains, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    with open(options.plan, newline="") as handle:
        plan = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    spare = next((row for row in plan if row["class"] == "flop" and row["clock"] == "core_clk"), None)
    if spare is None:
        sys.exit(f"{options.plan} has no core_clk spare flop")
    stages = [row for row in rows if int(row["chain"]) == options.chain]
    if not stages:
        sys.exit(f"chain {options.chain} is empty")
    rows.append({"chain": str(options.chain), "position": str(len(stages) + 1), "instance": spare["instance"],
                 "domain": "core_clk"})
    rows.sort(key=lambda row: (int(row["chain"]), int(row["position"])))

    with open(options.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"chain {options.chain}: {spare['instance']} added as stage {len(stages) + 1}")


if __name__ == "__main__":
    main()
