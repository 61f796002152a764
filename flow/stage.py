#!/usr/bin/env python3
"""Run a flow stage unless the content of its inputs is unchanged since its last good run."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command, environment):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if os.path.isdir(path):
            for root, folders, files in os.walk(path):
                folders.sort()
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as handle:
                        total.update(name.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
        else:
            with open(path, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
    total.update("\0".join(command).encode())
    for name in sorted(environment):
        total.update(f"{name}={os.environ.get(name, '')}".encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that count as inputs")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    # A missing input fails the stage instead of hashing to something.
    missing = [path for path in options.inputs if not os.path.exists(path)]
    if missing:
        print(f"{options.name}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    key = digest(options.inputs, command, options.env)
    if os.path.exists(options.stamp) and all(os.path.exists(path) for path in options.outputs):
        with open(options.stamp) as handle:
            if handle.read().strip() == key:
                print(f"{options.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    for path in options.outputs:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
    print(f"{options.name}: running, log {options.log}")
    start = time.time()
    with open(options.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        code = process.wait()
    minutes = (time.time() - start) / 60
    if code != 0:
        print(f"{options.name}: failed with exit code {code} after {minutes:.1f} min, see {options.log}", file=sys.stderr)
        with open(options.log) as log:
            sys.stderr.writelines(log.readlines()[-25:])
        return 1
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        print(f"{options.name}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(options.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{options.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
