#!/usr/bin/env python3
"""Power of a jialing_hoc layout by unit and by class, from a sign-off run's per-instance power."""

import argparse
import csv
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARIES = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_PERIOD_NS = 0.889

# Classes in the order of the table
CLASSES = [
    "clock trunk",
    "clock tree buffers and inverters",
    "balance buffers",
    "clock gates, RTL",
    "clock gates, copies",
    "clock gates, SRAM",
    "register clock pins",
    "register data",
    "combinational logic",
    "port and repair buffers",
    "scan enable buffers",
    "hold buffers",
    "spares",
    "SRAM, specification",
    "SRAM, clock pin",
    "SRAM, other internal and switching",
    "SRAM, leakage",
    "physical cells",
]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: '{text}' is not a number")


# A register's clock pin energy for a cycle is taken from the registers of the same cell whose data
# and output never switch in the workload (the spare flops among them), whose internal power is their
# clock pin's alone. A cell with no such register takes the median of all of them.
def clock_pin_energy(rows, rates):
    samples = {}
    for row in rows:
        master = row["cell"]
        if not re.match(r"(SDF|DFF)", master):
            continue
        key = row["instance"].replace("/", ".")
        clock = rates.get(key + ".CLK", 0.0)
        if clock <= 0.0:
            continue
        outputs = [rates.get(key + "." + pin) for pin in ("D", "QN", "Q")]
        if any(value for value in outputs if value is not None):
            continue
        if all(value is None for value in outputs):
            continue
        samples.setdefault(master, []).append(float(row["internal_w"]) / (clock / 2) * 1e15)
    if not samples:
        fail("no register whose data never switch, so the clock pin energy is unknown")
    everything = sorted(value for values in samples.values() for value in values)
    fallback = everything[len(everything) // 2]
    energies = {master: sorted(values)[len(values) // 2] for master, values in samples.items()}
    return energies, fallback, {master: len(values) for master, values in samples.items()}


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            # the code that applies the table follows it
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unread line {line[:120]}")
            rates[match.group(1).replace("\\", "")] = number(match.group(2), path)
    return rates


def unit_of(name):
    return name.split("/")[0] if "/" in name else "top level"


def classify(name, master):
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith("ICG"):
        if name.startswith("clock_gate_copy_"):
            return "clock gates, copies"
        if re.match(r"u_(linebuf_bank\d|stats_ram)/", name):
            return "clock gates, SRAM"
        return "clock gates, RTL"
    if name.startswith("core_clk_trunk_"):
        return "clock trunk"
    if name.startswith("clock_delay_"):
        return "balance buffers"
    if name.startswith(("clkbuf_", "clkload", "clock_split_")) or name.endswith("_clock_buffer"):
        return "clock tree buffers and inverters"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"hold\d+$", name.split("/")[-1]):
        return "hold buffers"
    if name.startswith("scan_en_buffer"):
        return "scan enable buffers"
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")):
        return "physical cells"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "register"
    if "/" not in name:
        return "port and repair buffers"
    return "combinational logic"


def flavour(master):
    if master.startswith("fakeram"):
        return "SRAM"
    match = re.search(r"_75t_(R|L|SL)$", master)
    if not match:
        fail(f"{master}: no flavour in its name")
    return VT_NAMES[match.group(1)]


# SRAM clock pin energy for one edge, from the macro's view
def sram_edge_energy_fj(master):
    path = os.path.join(LIBRARIES, f"{master}.lib")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"{path}: no clk pin")
    values = re.findall(r'values\s*\(\s*\\?\s*"([^"]+)"', pin.group(1))
    if len(values) != 2:
        fail(f"{path}: expected a rise and a fall energy on clk")
    energies = [float(value.split(",")[0]) for value in values]
    unit = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', text)
    if not unit or unit.group(1) != "pf":
        fail(f"{path}: expected capacitive_load_unit (1,pf)")
    # With pF and V the table holds pJ.
    return 1000.0 * sum(energies) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, holding power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--macro-mw", type=float, required=True, help="the specification's power of each SRAM")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()

    instances = os.path.join(arguments.run, "power", "instances.tsv")
    activity = os.path.join(arguments.run, "activity", "activity.tcl")
    for path in (instances, activity):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    rates = read_activity(activity)

    with open(instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            fail(f"{instances}: columns {reader.fieldnames}, expected {expected}")
        rows = list(reader)
    if not rows:
        fail(f"{instances}: no instances")
    energies, fallback, samples = clock_pin_energy(rows, rates)
    for master, energy in sorted(energies.items()):
        print(f"power_breakdown: clock pin of {master}: {energy:.3f} fJ a cycle, from {samples[master]} idle registers")

    # mW by (class, unit) and part
    table = {}
    leakage_by_flavour = {}
    counts = {}
    total = 0.0
    missing_clock = []

    def add(key, internal, switching, leakage):
        entry = table.setdefault(key, [0.0, 0.0, 0.0])
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage

    for row in rows:
        name = row["instance"]
        master = row["cell"]
        internal = number(row["internal_w"], name) * 1e3
        switching = number(row["switching_w"], name) * 1e3
        leakage = number(row["leakage_w"], name) * 1e3
        summed = number(row["total_w"], name) * 1e3
        if abs(internal + switching + leakage - summed) > 1e-9 + 1e-6 * abs(summed):
            fail(f"{name}: parts do not add up to its total")
        total += summed
        kind = classify(name, master)
        unit = unit_of(name)
        leakage_by_flavour[flavour(master)] = leakage_by_flavour.get(flavour(master), 0.0) + leakage
        if kind == "register":
            key = name.replace("/", ".") + ".CLK"
            if key not in rates:
                missing_clock.append(name)
                clock_part = 0.0
            else:
                clock_part = energies.get(master, fallback) * rates[key] / 2 * 1e-12
            clock_part = min(clock_part, internal)
            add(("register clock pins", unit), clock_part, 0.0, 0.0)
            add(("register data", unit), internal - clock_part, switching, leakage)
            counts[("register clock pins", unit)] = counts.get(("register clock pins", unit), 0) + 1
            counts[("register data", unit)] = counts.get(("register data", unit), 0) + 1
            continue
        if kind == "SRAM":
            key = name.replace("/", ".") + ".clk"
            if key not in rates:
                fail(f"no activity for {key}")
            clock_part = min(sram_edge_energy_fj(master) * rates[key] * 1e-12, internal)
            add(("SRAM, clock pin", unit), clock_part, 0.0, 0.0)
            add(("SRAM, other internal and switching", unit), internal - clock_part, switching, 0.0)
            add(("SRAM, leakage", unit), 0.0, 0.0, leakage)
            add(("SRAM, specification", unit), arguments.macro_mw, 0.0, 0.0)
            total += arguments.macro_mw
            for part in ("SRAM, clock pin", "SRAM, other internal and switching", "SRAM, leakage", "SRAM, specification"):
                counts[(part, unit)] = counts.get((part, unit), 0) + 1
            continue
        if kind in ("clock tree buffers and inverters", "clock trunk", "balance buffers", "clock gates, copies",
                    "clock gates, RTL", "clock gates, SRAM", "hold buffers", "spares", "port and repair buffers",
                    "scan enable buffers", "physical cells"):
            unit_key = unit if kind in ("clock gates, RTL", "clock gates, SRAM") else "all"
        else:
            unit_key = unit
        add((kind, unit_key), internal, switching, leakage)
        counts[(kind, unit_key)] = counts.get((kind, unit_key), 0) + 1
    if missing_clock:
        fail(f"{len(missing_clock)} registers without clock activity, such as {missing_clock[:3]}")

    os.makedirs(arguments.out, exist_ok=True)
    detail = os.path.join(arguments.out, "power_by_class_and_unit.csv")
    with open(detail, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for kind in CLASSES:
            for (name, unit), parts in sorted(table.items()):
                if name == kind:
                    writer.writerow([kind, unit, counts.get((name, unit), 0)] + [f"{value:.4f}" for value in parts]
                                    + [f"{sum(parts):.4f}"])

    by_class = {}
    by_unit = {}
    for (kind, unit), parts in table.items():
        by_class[kind] = by_class.get(kind, 0.0) + sum(parts)
        if unit != "all":
            by_unit[unit] = by_unit.get(unit, 0.0) + sum(parts)
    summary = os.path.join(arguments.out, "power_by_class.csv")
    with open(summary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "cells", "total_mw", "share"])
        for kind in CLASSES:
            if kind in by_class:
                cells = sum(count for (name, _), count in counts.items() if name == kind)
                writer.writerow([kind, cells, f"{by_class[kind]:.3f}", f"{100 * by_class[kind] / total:.1f}%"])
        for vt in ("SLVT", "LVT", "RVT", "SRAM"):
            if vt in leakage_by_flavour:
                writer.writerow([f"leakage, {vt}", "", f"{leakage_by_flavour[vt]:.4f}",
                                 f"{100 * leakage_by_flavour[vt] / total:.2f}%"])
        writer.writerow(["total", len(rows), f"{total:.3f}", "100.0%"])

    print(f"power_breakdown: {len(rows)} instances, {total:.3f} mW with {arguments.macro_mw} mW for each SRAM")
    for kind in CLASSES:
        if kind in by_class:
            print(f"  {kind:40s} {by_class[kind]:8.3f} mW  {100 * by_class[kind] / total:5.1f}%")
    print("  by unit (registers, logic and RTL clock gates):")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"    {unit:36s} {value:8.3f} mW")
    print("  leakage by flavour:")
    for vt, value in sorted(leakage_by_flavour.items()):
        print(f"    {vt:36s} {value:8.4f} mW")
    print(f"  tables in {detail} and {summary}")


if __name__ == "__main__":
    main()
