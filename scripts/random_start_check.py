#!/usr/bin/env python3
"""Random start check: the bench's runs on the RTL from random register and memory contents.

The block must behave as specified after its resets whatever its registers held before them. The
bench and its runs are those of design.json; this check builds the bench from the RTL with Verilator
so that every variable without an initial value starts from a random value (--x-initial unique),
and runs each of the bench's runs from the random starts that Verilator's seeds 1 to N give
(+verilator+rand+reset+2 +verilator+seed+S) and from all ones (+verilator+rand+reset+1). A run
passes when it prints BENCH PASS as its last bench line and nothing that fails it; a run that
crashes, times out or prints no verdict fails, and so does the check when the build fails.

It prints RANDOM-START PASS or RANDOM-START FAIL, and writes each run's verdict and log under
build/random_start/. The binary is built again when the content of its inputs, the Verilator
version or the build options change.
"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "--x-initial", "unique", "--x-assign", "unique"]
RUN_TIMEOUT_S = 180
BUILD_TIMEOUT_S = 3600


def fail(message):
    print(f"random-start: {message}")
    print("RANDOM-START FAIL")
    sys.exit(1)


def bench_sources(design):
    bench = design.get("bench") or {}
    top = bench.get("top")
    files = bench.get("files") or []
    if not top or not files or not bench.get("plusargs"):
        fail("design.json names no bench top, files or runs")
    models = sorted(glob.glob(os.path.join("tb", "models", "*.v")))
    if not models:
        fail("no SRAM or clock gate model in tb/models")
    sources = files + design["files"] + models
    include_dirs = (bench.get("inc") or []) + (design.get("inc") or [])
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return top, sources, include_dirs


def build_key(top, sources, include_dirs, options, version):
    digest = hashlib.sha256()
    digest.update(version.encode())
    digest.update(" ".join(options).encode())
    digest.update(top.encode())
    headers = []
    for folder in include_dirs:
        headers += sorted(glob.glob(os.path.join(folder, "*.svh")) + glob.glob(os.path.join(folder, "*.vh")))
    for path in sources + headers:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def build(out, top, sources, include_dirs, timescale, threads):
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"verilator cannot run: {error}")
    options = VERILATOR_OPTIONS + ["--timescale", timescale]
    key = build_key(top, sources, include_dirs, options, version)
    obj = os.path.join(out, "obj")
    binary = os.path.join(obj, top)
    stamp = os.path.join(out, "build.key")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print(f"random-start: {binary} is up to date ({version})")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    command = (["verilator"] + options + [f"-I{folder}" for folder in include_dirs] +
               ["--top-module", top, "--Mdir", obj, "-o", top, "-j", str(threads)] + sources)
    log = os.path.join(out, "build.log")
    print(f"random-start: building {binary} ({version}), log {log}")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"the build took over {BUILD_TIMEOUT_S} s")
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"the build failed (exit {result.returncode}), see {log}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return binary


def judge(lines):
    """The run's verdict from its output: a reason for failing, or None."""
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line:
            return "BENCH FAIL"
        if line.startswith("%Error") or line.startswith("%Fatal") or "Assertion failed" in line:
            return line.strip()
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS as the last bench line"
    return None


def run_one(binary, out, index, plusargs, start_name, start_args, period_ns):
    command = [binary] + plusargs.split() + start_args + [f"+period_ns={period_ns}"]
    log = os.path.join(out, "runs", f"{index:03d}.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S, cwd=ROOT)
        output = result.stdout + result.stderr
        reason = judge(output.splitlines())
        if reason is None and result.returncode != 0:
            reason = f"exit {result.returncode}"
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        reason = f"time-out after {RUN_TIMEOUT_S} s"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    first_error = next((line.strip() for line in output.splitlines() if line.startswith("ERROR")), "")
    return plusargs, start_name, reason, first_error, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=16, help="random starts from Verilator seeds 1 to N")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", default="build/random_start")
    args = parser.parse_args()

    os.chdir(ROOT)
    with open("design.json") as handle:
        design = json.load(handle)
    top, sources, include_dirs = bench_sources(design)
    bench = design["bench"]
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        fail("design.json gives no period for its first clock")
    period_ns = clocks[0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"

    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
    for old in glob.glob(os.path.join(out, "runs", "*.log")):
        os.remove(old)
    binary = build(out, top, sources, include_dirs, timescale, args.threads)

    starts = [(f"seed {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
              for seed in range(1, args.seeds + 1)]
    starts.append(("all ones", ["+verilator+rand+reset+1"]))
    jobs = [(plusargs, start) for plusargs in bench["plusargs"] for start in starts]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = [pool.submit(run_one, binary, out, index, plusargs, start[0], start[1], period_ns)
                   for index, (plusargs, start) in enumerate(jobs)]
        for future in futures:
            results.append(future.result())

    failed = [result for result in results if result[2] is not None]
    report = os.path.join(out, "report.txt")
    with open(report, "w") as handle:
        for plusargs, start_name, reason, first_error, log in results:
            verdict = "PASS" if reason is None else f"FAIL ({reason})"
            line = f"{verdict:<8} {plusargs} | start: {start_name}"
            if reason is not None and first_error:
                line += f" | {first_error}"
            handle.write(line + "\n")
            if reason is not None:
                print(f"random-start: {line} | log {os.path.relpath(log, ROOT)}")
        summary = (f"{len(results) - len(failed)} of {len(results)} runs passed: {len(bench['plusargs'])} runs "
                   f"of the bench from {len(starts)} starts (seeds 1 to {args.seeds}, and all ones)")
        handle.write(summary + "\n")
    print(f"random-start: {summary}; report {os.path.relpath(report, ROOT)}")
    if failed or len(results) != len(jobs):
        print("RANDOM-START FAIL")
        sys.exit(1)
    print("RANDOM-START PASS")


if __name__ == "__main__":
    main()
