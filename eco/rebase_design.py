#!/usr/bin/env python3
# ============================================================================
# rebase_design.py : design file of the patched copy, seen from the root
# ============================================================================
"""Writes a design file whose paths point into the patched copy, so that the
sign-off command, run from the project's root, judges the copy's RTL and
bench."""

import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def rebase(value):
    if isinstance(value, list):
        return [rebase(item) for item in value]
    return f"{prefix}/{value}"


for key in ("files", "inc", "spec", "model"):
    if design.get(key):
        design[key] = rebase(design[key])
for key in ("files", "inc", "data"):
    if design.get("bench", {}).get(key):
        design["bench"][key] = rebase(design["bench"][key])
if "flow" in design:
    for key in ("config", "sdc"):
        if design["flow"].get(key):
            design["flow"][key] = rebase(design["flow"][key])

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
