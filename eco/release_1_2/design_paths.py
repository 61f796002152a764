#!/usr/bin/env python3
"""Make the source paths of a copied design.json relative to the project's root."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc") or []]
bench["data"] = [moved(name) for name in bench.get("data") or []]
for macro in design.get("macros") or []:
    macro["model"] = moved(macro["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
