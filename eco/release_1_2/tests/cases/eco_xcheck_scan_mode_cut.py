#!/usr/bin/env python3
"""Copy of a release 1.2 netlist whose patch no longer sees scan_mode, for the four-state check's
failing run. The spare input that the patch table joins to scan_mode is tied low instead."""

import csv
import re
import sys

netlist, table, output = sys.argv[1:4]

with open(table, newline="") as handle:
    rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
joins = [row for row in rows if row["net"].startswith("scan_mode")]
if len(joins) != 1:
    sys.exit(f"eco_xcheck_scan_mode_cut: {len(joins)} scan_mode joins in {table}, expected one")
instance, pin, net = joins[0]["instance"], joins[0]["pin"], joins[0]["net"]

with open(netlist) as handle:
    text = handle.read()
start = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
if not start:
    sys.exit(f"eco_xcheck_scan_mode_cut: no instance {instance} in {netlist}")
end = text.index(");", start.end())
block = text[start.start():end]
connection = re.compile(rf"\.{pin}\(\\?{re.escape(net)}\s*\)")
if len(connection.findall(block)) != 1:
    sys.exit(f"eco_xcheck_scan_mode_cut: {instance} has no .{pin}({net})")
text = text[:start.start()] + connection.sub(f".{pin}(1'b0)", block) + text[end:]

with open(output, "w") as handle:
    handle.write(text)
print(f"eco_xcheck_scan_mode_cut: {instance} {pin} tied low instead of {net}")
