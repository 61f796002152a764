#!/usr/bin/env python3
"""Time jialing_hoc's netlist view under each hand-off SDC and under the block's own constraints, each
corner in its own openroad run, and compare the worst slacks."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMER = os.path.join(ROOT, "scripts", "check_views_sdc.tcl")

# Both runs time the same netlist and parasitics with the same derates and uncertainty, so paths
# between registers must agree to rounding. A port path counts from a reference pin: the hand-off SDC
# has one register for every corner, while the helper picks the register nearest each corner's mean,
# and the two pins' early and late arrivals differ by up to 0.9 ps on run P16. 2 ps allows for that,
# while a lost delay, derate, uncertainty, exception or reference pin moves a figure by 8 ps or more.
LIMIT_REGISTERS_PS = 0.1
LIMIT_PORTS_PS = 2.0


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def run(kind, mode, corner, options):
    out = os.path.join(options.out, mode, corner)
    os.makedirs(out, exist_ok=True)
    figures = os.path.join(out, f"{kind}.txt")
    log = os.path.join(out, f"{kind}.log")
    if os.path.exists(figures):
        os.remove(figures)
    view_sdc = os.path.join(options.views, f"jialing_hoc_{mode}.sdc")
    sdc = view_sdc if kind == "view" else os.path.join(options.constraints, f"jialing_hoc_{mode}.sdc")
    environment = dict(os.environ, HOC_ROOT=ROOT, HOC_KIND=kind, HOC_CORNER=corner, HOC_SDC=sdc,
                       HOC_VIEW_SDC=view_sdc, HOC_NETLIST=options.netlist, HOC_SPEF=options.spef,
                       HOC_FIGURES=figures)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", str(options.threads), TIMER]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=options.timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return (kind, mode, corner), (code, figures, log)


def read_figures(path):
    """The run's records: slacks by (side, name), reference pins, means, problems, and whether it ended."""
    found = {"slack": {}, "reference": {}, "mean": {}, "problems": [], "done": False}
    if not os.path.isfile(path):
        return found
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "slack":
                found["slack"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            elif words[0] == "reference":
                found["reference"][(words[1], words[2])] = (words[3], *map(float, words[4:7]))
            elif words[0] == "mean":
                found["mean"][words[1]] = float(words[2])
            elif words[0] == "done":
                found["done"] = True
            elif words[0] in ("error", "ideal_clock", "check_setup"):
                found["problems"].append(" ".join(words))
            else:
                found["problems"].append(f"unparsed line: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="views", help="folder of jialing_hoc_MODE.sdc")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--netlist", default="build/views/jialing_hoc.v")
    parser.add_argument("--spef", default="build/views/jialing_hoc.spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", default="build/views_top_check/sdc")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    for name in ("views", "constraints", "netlist", "spef", "out"):
        setattr(options, name, os.path.abspath(getattr(options, name)))

    report = []
    failures = 0

    def verdict(passed, name, detail):
        nonlocal failures
        line = f"{'PASS' if passed else 'FAIL':5} {name:28} {detail}"
        report.append(line)
        print(line, flush=True)
        failures += not passed

    def info(name, detail):
        line = f"INFO  {name:28} {detail}"
        report.append(line)
        print(line, flush=True)

    missing = [path for path in [options.netlist, options.spef] +
               [os.path.join(folder, f"jialing_hoc_{mode}.sdc") for mode in options.modes
                for folder in (options.views, options.constraints)] if not os.path.isfile(path)]
    os.makedirs(options.out, exist_ok=True)
    if missing:
        for path in missing:
            verdict(False, "files", f"missing {path}")
    else:
        jobs = [(kind, mode, corner) for mode in options.modes for corner in options.corners
                for kind in ("view", "constraints")]
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            runs = dict(pool.map(lambda job: run(*job, options), jobs))

        table = [("mode", "corner", "figure", "constraints ps", "view ps", "diff ps", "")]
        for mode in options.modes:
            for corner in options.corners:
                name = f"{mode}_{corner}"
                results = {}
                for kind in ("view", "constraints"):
                    code, figures, log = runs[(kind, mode, corner)]
                    found = read_figures(figures)
                    results[kind] = found
                    for problem in found["problems"]:
                        verdict(False, f"{kind}_{name}", problem)
                    if code != 0 or not found["done"]:
                        verdict(False, f"{kind}_{name}", f"openroad ended with {code}, see {log}")
                view, constraints = results["view"], results["constraints"]
                if not (view["done"] and constraints["done"]):
                    continue

                # How far the hand-off reference pins lie from this corner's own choice
                for clock, mean in sorted(constraints["mean"].items()):
                    pin, early, late, middle = constraints["reference"].get(("view", clock), ("none", 0, 0, 0))
                    helper = constraints["reference"].get(("helper", clock))
                    if pin == "none" or helper is None:
                        verdict(False, f"reference_{name}", f"{clock}: no reference pin in the hand-off SDC or from the helper")
                        continue
                    info(f"reference_{name}", f"{clock} {pin}: {middle:.1f} ps, {signed(middle - mean)} ps from the "
                         f"registers' mean; early {signed(early - helper[1])} ps, late {signed(late - helper[2])} ps "
                         f"against the helper's {helper[0]}")

                keys = sorted(set(view["slack"]) | set(constraints["slack"]), key=lambda key: (key[1], key[0]))
                worst = 0.0
                problems = []
                for key in keys:
                    before = constraints["slack"].get(key)
                    after = view["slack"].get(key)
                    label = f"{key[0]} {key[1]}"
                    limit = LIMIT_REGISTERS_PS if key[1] == "registers" else LIMIT_PORTS_PS
                    if key not in view["slack"] or key not in constraints["slack"]:
                        problems.append(f"{label} timed in one run only")
                        table.append((mode, corner, label, before, after, "", "FAIL"))
                        continue
                    if before is None and after is None:
                        table.append((mode, corner, label, "none", "none", "", ""))
                        continue
                    if before is None or after is None:
                        problems.append(f"{label} has no path in one run")
                        table.append((mode, corner, label, before, after, "", "FAIL"))
                        continue
                    difference = after - before
                    worst = max(worst, abs(difference))
                    over = abs(difference) > limit
                    if over:
                        problems.append(f"{label} differs by {difference:+.3f} ps")
                    table.append((mode, corner, label, f"{before:.1f}", f"{after:.1f}", signed(difference),
                                  "FAIL" if over else ""))
                verdict(not problems, f"slack_{name}",
                        f"{len(keys)} figures, largest difference {worst:.2f} ps; setup {view['slack'][('setup', 'all')]} ps, "
                        f"hold {view['slack'][('hold', 'all')]} ps from the hand-off SDC"
                        + (f"; {'; '.join(problems[:4])}" if problems else ""))

        widths = [max(len(str(row[index])) for row in table) for index in range(len(table[0]))]
        with open(os.path.join(options.out, "slacks.txt"), "w") as handle:
            for row in table:
                handle.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        info("table", os.path.join(options.out, "slacks.txt"))

    result = f"CHECK_VIEWS_SDC: {'FAIL' if failures else 'PASS'}"
    report.append(f"limits: {LIMIT_REGISTERS_PS:g} ps between registers, {LIMIT_PORTS_PS:g} ps elsewhere")
    report.append(result)
    with open(os.path.join(options.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(result)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
